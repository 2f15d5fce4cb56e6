module soft_demapper (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_header,
  input  logic [31:0] in_data,
  input  logic        in_last,
  input  logic [1:0]  in_carrier,
  input  logic [31:0] llr_scale,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_first,
  output logic        out_last,
  output logic        idle
);

  function automatic logic [7:0] sat8(input logic signed [25:0] product);
    logic signed [19:0] scaled;
    scaled = 20'(product >>> 6);
    if (scaled > 20'sd127) begin
      return 8'h7f;
    end else if (scaled < -20'sd128) begin
      return 8'h80;
    end
    return scaled[7:0];
  endfunction

  logic        gclk;
  logic        busy;
  logic [3:0]  packet_shift;
  logic        packet_mod;
  logic [7:0]  packet_scale;
  logic [31:0] header_word;
  logic        s1_valid;
  logic        s1_header;
  logic        s1_last;
  logic signed [15:0] s1_i;
  logic signed [15:0] s1_q;
  logic        s2_valid;
  logic        s2_header;
  logic        s2_last;
  logic signed [16:0] s2_a;
  logic signed [16:0] s2_b;
  logic        s3_valid;
  logic        s3_header;
  logic        s3_last;
  logic signed [25:0] s3_a;
  logic signed [25:0] s3_b;
  logic        s4_valid;
  logic        s4_header;
  logic        s4_last;
  logic [7:0]  s4_a;
  logic [7:0]  s4_b;
  logic [1:0]  pack_count;
  logic [23:0] pack_word;
  logic        pack_done;

  // clock runs only while a packet is under way
  assign busy = s1_valid || s2_valid || s3_valid || s4_valid || out_valid;
  assign idle = !busy;

  clock_gate u_gate (
    .clk        (core_clk),
    .enable     (in_valid || busy),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // beat register and packet header
  always_ff @(posedge gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s1_valid <= 1'b0;
      s1_header <= 1'b0;
      s1_last <= 1'b0;
      s1_i <= '0;
      s1_q <= '0;
      packet_shift <= '0;
      packet_mod <= 1'b0;
      packet_scale <= '0;
      header_word <= '0;
    end else begin
      s1_valid <= in_valid;
      s1_header <= in_valid && in_header;
      s1_last <= in_valid && in_last;
      s1_i <= in_data[15:0];
      s1_q <= in_data[31:16];
      if (in_valid && in_header) begin
        packet_shift <= in_data[21:18];
        packet_mod <= in_data[10];
        packet_scale <= llr_scale[8 * in_carrier +: 8];
        header_word <= {6'd0, in_data[23], in_data[22], 4'd0, in_data[17:11], in_data[10], in_data[9], in_data[8:5], in_data[4:0], in_carrier};
      end
    end
  end

  // shift by the user's repetitions
  always_ff @(posedge gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s2_valid <= 1'b0;
      s2_header <= 1'b0;
      s2_last <= 1'b0;
      s2_a <= '0;
      s2_b <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_header <= s1_header;
      s2_last <= s1_last;
      if (packet_mod) begin
        s2_a <= 17'(s1_i) >>> packet_shift;
      end else begin
        s2_a <= (17'(s1_i) + 17'(s1_q)) >>> packet_shift;
      end
      s2_b <= 17'(s1_q) >>> packet_shift;
    end
  end

  // carrier scale
  always_ff @(posedge gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s3_valid <= 1'b0;
      s3_header <= 1'b0;
      s3_last <= 1'b0;
      s3_a <= '0;
      s3_b <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_header <= s2_header;
      s3_last <= s2_last;
      s3_a <= s2_a * $signed({1'b0, packet_scale});
      s3_b <= s2_b * $signed({1'b0, packet_scale});
    end
  end

  // saturate to 8 bits
  always_ff @(posedge gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s4_valid <= 1'b0;
      s4_header <= 1'b0;
      s4_last <= 1'b0;
      s4_a <= '0;
      s4_b <= '0;
    end else begin
      s4_valid <= s3_valid;
      s4_header <= s3_header;
      s4_last <= s3_last;
      s4_a <= sat8(s3_a);
      s4_b <= sat8(s3_b);
    end
  end

  // pack four LLRs a word, first in the low byte
  assign pack_done = packet_mod ? (pack_count[0] || s4_last) : ((pack_count == 2'd3) || s4_last);

  always_ff @(posedge gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pack_count <= '0;
      pack_word <= '0;
      out_valid <= 1'b0;
      out_data <= '0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      if (s4_valid && s4_header) begin
        pack_count <= '0;
        out_valid <= 1'b1;
        out_data <= header_word;
        out_first <= 1'b1;
      end else if (s4_valid && packet_mod) begin
        if (pack_done) begin
          pack_count <= '0;
          out_valid <= 1'b1;
          out_data <= {s4_b, s4_a, pack_word[15:0]};
          out_last <= s4_last;
        end else begin
          pack_count <= pack_count + 2'd1;
          pack_word[15:0] <= {s4_b, s4_a};
        end
      end else if (s4_valid) begin
        if (pack_done) begin
          pack_count <= '0;
          out_valid <= 1'b1;
          out_data <= {s4_a, pack_word};
          out_last <= s4_last;
        end else begin
          pack_count <= pack_count + 2'd1;
          pack_word <= {s4_a, pack_word[23:8]};
        end
      end
    end
  end

endmodule
