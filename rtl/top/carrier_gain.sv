module carrier_gain (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [1:0]  in_carrier,
  input  logic        in_start,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic [63:0] gain,
  output logic        out_valid,
  output logic [1:0]  out_carrier,
  output logic        out_start,
  output logic [11:0] out_i,
  output logic [11:0] out_q
);

  function automatic logic [11:0] round_sat12(input logic signed [28:0] product);
    logic signed [16:0] rounded;
    rounded = 17'((product + 29'sd2048) >>> 12);
    if (rounded > 17'sd2047) begin
      return 12'h7ff;
    end else if (rounded < -17'sd2048) begin
      return 12'h800;
    end
    return rounded[11:0];
  endfunction

  logic        select_valid;
  logic [1:0]  select_carrier;
  logic        select_start;
  logic [11:0] select_i;
  logic [11:0] select_q;
  logic [15:0] select_gain;
  logic        product_valid;
  logic [1:0]  product_carrier;
  logic        product_start;
  logic signed [28:0] product_i;
  logic signed [28:0] product_q;
  logic        data_clk;

  // the data stages hold between samples, so a gain written there is taken with the next sample
  // the gate is open in reset too, since a simulation that starts in reset gives these registers no reset edge
  clock_gate u_data_gate (
    .clk        (core_clk),
    .enable     (in_valid || select_valid || product_valid || !core_rst_n),
    .test_enable(scan_en),
    .gclk       (data_clk)
  );

  // gain select
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= in_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    select_carrier <= in_carrier;
    select_start <= in_start;
    select_i <= in_i;
    select_q <= in_q;
    select_gain <= gain[16 * in_carrier +: 16];
  end

  // shared multiplier pair
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= select_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    product_carrier <= select_carrier;
    product_start <= select_start;
    product_i <= $signed(select_i) * $signed({1'b0, select_gain});
    product_q <= $signed(select_q) * $signed({1'b0, select_gain});
  end

  // round and saturate
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= product_valid;
    end
  end

  always_ff @(posedge data_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_carrier <= '0;
      out_start <= 1'b0;
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_carrier <= product_carrier;
      out_start <= product_start;
      out_i <= round_sat12(product_i);
      out_q <= round_sat12(product_q);
    end
  end

endmodule
