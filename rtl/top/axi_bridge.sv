module axi_bridge (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        axi_req,
  input  logic        axi_req_we,
  input  logic [15:0] axi_req_addr,
  input  logic [31:0] axi_req_wdata,
  input  logic [3:0]  axi_req_wstrb,
  output logic        axi_resp,
  output logic [31:0] axi_resp_rdata,
  output logic        axi_resp_err,
  output logic        axi_run,
  output logic        axi_open,
  output logic        core_req,
  output logic        core_we,
  output logic [15:0] core_addr,
  output logic [31:0] core_wdata,
  output logic [3:0]  core_wstrb,
  input  logic        core_resp,
  input  logic [31:0] core_rdata,
  input  logic        core_err,
  output logic        core_run
);

  logic req_toggle;
  logic req_seen;
  logic resp_toggle;
  logic resp_seen;
  logic core_wait;
  logic core_up;
  logic core_alive;
  logic axi_alive;
  logic axi_up;
  logic request_clk;
  logic response_clk;

  // either reset takes both halves down, synchronously in each
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  // synchronized on the faster core_clk, which axi_clk samples as a related clock, so that the
  // readys are low from the second axi_clk edge after the core reset asserts
  bit_sync u_core_up_sync (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    (core_alive),
    .q    (core_up)
  );

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_alive <= 1'b0;
    end else begin
      axi_alive <= 1'b1;
    end
  end

  bit_sync u_axi_up_sync (
    .clk  (axi_clk),
    .rst_n(1'b1),
    .d    (axi_alive),
    .q    (axi_up)
  );

  always_ff @(posedge axi_clk) begin
    axi_run <= core_up && axi_up;
  end

  // the readys close as soon as the core reset is seen, a cycle ahead of axi_run
  assign axi_open = axi_run && core_up;

  // the core half stays down after its own reset until the axi half has gone down too
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_wait <= 1'b1;
      core_run <= 1'b0;
    end else begin
      if (!axi_run) begin
        core_wait <= 1'b0;
      end
      core_run <= axi_run && !core_wait;
    end
  end

  // request toggle and payload, axi half
  always_ff @(posedge axi_clk) begin
    if (!axi_run) begin
      req_toggle <= 1'b0;
    end else if (axi_req) begin
      req_toggle <= !req_toggle;
    end
  end

  clock_gate u_request_gate (
    .clk        (axi_clk),
    .enable     (axi_req),
    .test_enable(scan_en),
    .gclk       (request_clk)
  );

  always_ff @(posedge request_clk) begin
    core_we <= axi_req_we;
    core_addr <= axi_req_addr;
    core_wdata <= axi_req_wdata;
    core_wstrb <= axi_req_wstrb;
  end

  // request detect, core half
  always_ff @(posedge core_clk) begin
    req_seen <= req_toggle;
  end

  assign core_req = core_run && (req_toggle != req_seen);

  // response toggle and payload, core half
  always_ff @(posedge core_clk) begin
    if (!axi_run) begin
      resp_toggle <= 1'b0;
    end else if (core_resp) begin
      resp_toggle <= !resp_toggle;
    end
  end

  clock_gate u_response_gate (
    .clk        (core_clk),
    .enable     (core_resp),
    .test_enable(scan_en),
    .gclk       (response_clk)
  );

  always_ff @(posedge response_clk) begin
    axi_resp_rdata <= core_rdata;
    axi_resp_err <= core_err;
  end

  // response detect, axi half
  always_ff @(posedge axi_clk) begin
    resp_seen <= resp_toggle;
  end

  assign axi_resp = axi_run && (resp_toggle != resp_seen);

endmodule
