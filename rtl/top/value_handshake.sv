module value_handshake #(
  parameter int WIDTH = 11
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             source_clear,
  input  logic             send,
  input  logic [WIDTH-1:0] send_value,
  output logic             busy,
  input  logic             dest_clk,
  input  logic             dest_rst_n,
  input  logic             dest_open,
  output logic             dest_update,
  output logic [WIDTH-1:0] dest_value
);

  logic             request;
  logic [WIDTH-1:0] held_value;
  logic             request_sync;
  logic             request_stage;
  logic             request_seen;
  logic             ack_sync;

  // source: the request only changes on its own clock edge, never by reset
  always_ff @(posedge source_clk) begin
    if (source_clear) begin
      request <= 1'b0;
    end else if (send) begin
      request <= !request;
    end
  end

  always_ff @(posedge source_clk) begin
    if (send) begin
      held_value <= send_value;
    end
  end

  bit_sync u_ack_sync (
    .clk  (source_clk),
    .rst_n(source_rst_n),
    .d    (request_seen),
    .q    (ack_sync)
  );

  assign busy = request != ack_sync;

  // destination: the extra stage keeps a request change behind any clear synchronized with it
  bit_sync u_request_sync (
    .clk  (dest_clk),
    .rst_n(dest_rst_n),
    .d    (request),
    .q    (request_sync)
  );

  always_ff @(posedge dest_clk or negedge dest_rst_n) begin
    if (!dest_rst_n) begin
      request_stage <= 1'b0;
      request_seen <= 1'b0;
    end else begin
      request_stage <= request_sync;
      request_seen <= request_stage;
    end
  end

  assign dest_update = dest_open && (request_stage != request_seen);

  // held value is stable while the request is open
  assign dest_value = held_value;

endmodule
