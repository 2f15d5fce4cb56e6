module sample_buffer #(
    parameter int BLOCK_LEN = 16
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         enable,

    input  logic                         smp_valid,
    input  logic [11:0]                  smp_i,
    input  logic [11:0]                  smp_q,
    input  logic [8:0]                   smp_index,
    input  logic [2:0]                   smp_symbol,
    input  logic [2:0]                   smp_slot,
    input  logic [9:0]                   smp_frame,
    input  logic                         smp_invalid,

    input  logic                         read_half,
    input  logic [$clog2(BLOCK_LEN)-1:0] read_index,
    output logic [23:0]                  read_data,

    output logic                         block_ready,
    output logic                         block_half,
    output logic                         block_first,
    output logic                         block_last,
    output logic [2:0]                   block_symbol,
    output logic [2:0]                   block_slot,
    output logic [9:0]                   block_frame,
    output logic                         block_invalid,
    input  logic                         block_release,

    output logic                         busy,
    output logic                         overrun
);

  localparam int IW = $clog2(BLOCK_LEN);
  localparam int BW = 9 - IW;
  localparam int DEADLINE = 60 * BLOCK_LEN;
  localparam int TW = $clog2(DEADLINE + 1);

  logic [23:0] samples [2][BLOCK_LEN];
  logic        synced;
  logic        full [2];
  logic [BW-1:0] block [2];
  logic [2:0]  symbol [2];
  logic [2:0]  slot [2];
  logic [9:0]  frame [2];
  logic        invalid [2];
  logic [TW-1:0] age [2];
  logic        served;

  logic          accept;
  logic          write_half;
  logic [IW-1:0] write_index;
  logic          closes;

  assign accept = enable && smp_valid && (synced || smp_index == 9'd0);
  assign write_half = smp_index[IW];
  assign write_index = smp_index[IW-1:0];
  assign closes = accept && (write_index == IW'(BLOCK_LEN - 1));

  // sample storage
  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar n = 0; n < BLOCK_LEN; n++) begin : g_word
      logic [23:0] word;

      always_ff @(posedge clk) begin
        if (accept && write_half == 1'(h) && write_index == IW'(n)) begin
          word <= {smp_i, smp_q};
        end
      end

      assign samples[h][n] = word;
    end
  end

  assign read_data = samples[read_half][read_index];

  // block bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      served <= 1'b0;
      overrun <= 1'b0;
      for (int h = 0; h < 2; h++) begin
        full[h] <= 1'b0;
        block[h] <= '0;
        symbol[h] <= '0;
        slot[h] <= '0;
        frame[h] <= '0;
        invalid[h] <= 1'b0;
        age[h] <= '0;
      end
    end else begin
      overrun <= 1'b0;
      if (!enable) begin
        synced <= 1'b0;
      end else if (accept) begin
        synced <= 1'b1;
      end

      if (block_release) begin
        full[served] <= 1'b0;
        served <= ~served;
      end

      if (!enable && !full[0] && !full[1]) begin
        served <= 1'b0;
      end

      // a sample written into a half that its pass has not released; in the release cycle the pass
      // reads only its last two samples, which a new block writes last
      if (accept && full[write_half] && !(block_release && served == write_half)) begin
        overrun <= 1'b1;
      end

      if (closes) begin
        if (full[write_half]) begin
          overrun <= 1'b1;
        end
        full[write_half] <= 1'b1;
        block[write_half] <= smp_index[8:IW];
        symbol[write_half] <= smp_symbol;
        slot[write_half] <= smp_slot;
        frame[write_half] <= smp_frame;
        invalid[write_half] <= smp_invalid && (smp_index == 9'd511);
        age[write_half] <= '0;
      end

      for (int h = 0; h < 2; h++) begin
        if (full[h] && !(closes && write_half == 1'(h))) begin
          if (age[h] == TW'(DEADLINE - 1)) begin
            overrun <= 1'b1;
          end
          if (age[h] != '1) begin
            age[h] <= age[h] + 1'b1;
          end
        end
      end
    end
  end

  // oldest full half
  assign block_ready = full[served];
  assign block_half = served;
  assign block_first = block[served] == '0;
  assign block_last = block[served] == '1;
  assign block_symbol = symbol[served];
  assign block_slot = slot[served];
  assign block_frame = frame[served];
  assign block_invalid = invalid[served];
  assign busy = full[0] || full[1];

endmodule
