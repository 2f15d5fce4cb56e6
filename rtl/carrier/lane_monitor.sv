module lane_monitor (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        span_start,
    input  logic        sample_active,
    output logic [31:0] lane_cycles,
    output logic [31:0] lane_samples
);

  // idle cycles after the last sample are added only when another sample follows in the pass
  logic        seen;
  logic [9:0]  gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= 1'b0;
      gap <= '0;
      lane_cycles <= '0;
      lane_samples <= '0;
    end else begin
      if (sample_active) begin
        seen <= 1'b1;
        gap <= '0;
      end else if (seen && gap != '1) begin
        gap <= gap + 1'b1;
      end

      if (clear) begin
        lane_cycles <= '0;
        lane_samples <= '0;
      end else if (sample_active) begin
        lane_cycles <= lane_cycles + 32'd1 + (seen && !span_start ? 32'(gap) : 32'd0);
        lane_samples <= lane_samples + 32'd1;
      end
    end
  end

endmodule
