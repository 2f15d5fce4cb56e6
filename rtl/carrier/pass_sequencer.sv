module pass_sequencer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,

    input  logic        block_ready,
    input  logic        block_first,
    input  logic        block_last,
    input  logic [2:0]  block_symbol,
    input  logic        block_invalid,
    output logic        block_release,

    output logic        symbol_start,
    output logic        symbol_end,
    output logic        symbol_open,
    input  logic [31:0] onair_mask,

    output logic        lane_start,
    output logic        lane_slot_first,
    input  logic        lane_samples_done,
    input  logic        lane_busy,

    output logic        gold_start,
    output logic [31:0] gold_mask,
    input  logic        gold_busy,

    output logic        engine_start,
    output logic [2:0]  engine_symbol,
    output logic        engine_invalid,
    input  logic        engine_done,

    input  logic        retire_busy,
    input  logic        scheduler_busy,
    output logic        busy
);

  typedef enum logic [2:0] {
    IDLE,
    LIST,
    START,
    PASS,
    LANE_END,
    GOLD,
    ENGINE,
    RETIRE
  } state_t;

  state_t      state;
  logic [2:0]  symbol;
  logic        last_block;
  logic [1:0]  retire_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      symbol <= '0;
      last_block <= 1'b0;
      retire_wait <= '0;
      symbol_open <= 1'b0;
      symbol_start <= 1'b0;
      symbol_end <= 1'b0;
      lane_start <= 1'b0;
      lane_slot_first <= 1'b0;
      gold_start <= 1'b0;
      engine_start <= 1'b0;
      engine_symbol <= '0;
      engine_invalid <= 1'b0;
      block_release <= 1'b0;
    end else begin
      symbol_start <= 1'b0;
      symbol_end <= 1'b0;
      lane_start <= 1'b0;
      gold_start <= 1'b0;
      engine_start <= 1'b0;
      block_release <= 1'b0;
      unique case (state)
        IDLE: begin
          if (!enable) begin
            symbol_open <= 1'b0;
            if (block_ready && !block_release) begin
              block_release <= 1'b1;
            end
          end else if (block_ready && !block_release) begin
            last_block <= block_last;
            if (block_first) begin
              if (!symbol_open && !retire_busy) begin
                symbol <= block_symbol;
                symbol_open <= 1'b1;
                symbol_start <= 1'b1;
                state <= LIST;
              end
            end else if (symbol_open) begin
              state <= START;
            end else begin
              block_release <= 1'b1;
            end
          end
        end
        // a stop applied as the symbol opened starts the queue's walk over the read port that the
        // Gold unit shares, so the Gold walk waits for it
        LIST: begin
          if (!retire_busy) begin
            gold_start <= 1'b1;
            lane_slot_first <= symbol == 3'd0;
            state <= START;
          end
        end
        START: begin
          if (onair_mask == '0) begin
            block_release <= 1'b1;
            engine_symbol <= symbol;
            engine_invalid <= block_invalid;
            state <= last_block ? LANE_END : IDLE;
          end else begin
            lane_start <= 1'b1;
            state <= PASS;
          end
        end
        PASS: begin
          if (lane_samples_done) begin
            block_release <= 1'b1;
            engine_symbol <= symbol;
            engine_invalid <= block_invalid;
            state <= last_block ? LANE_END : IDLE;
          end
        end
        LANE_END: begin
          if (!lane_busy) begin
            state <= GOLD;
          end
        end
        GOLD: begin
          if (!gold_busy && !gold_start) begin
            engine_start <= 1'b1;
            state <= ENGINE;
          end
        end
        ENGINE: begin
          if (engine_done) begin
            symbol_end <= 1'b1;
            retire_wait <= '0;
            state <= RETIRE;
          end
        end
        RETIRE: begin
          retire_wait <= retire_wait + 1'b1;
          if (retire_wait == 2'd3 && !retire_busy && !scheduler_busy) begin
            symbol_open <= 1'b0;
            state <= IDLE;
          end else if (retire_wait == 2'd3) begin
            retire_wait <= 2'd3;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // the on-air list is read a cycle after the symbol start, once the scheduler has made it
  assign gold_mask = onair_mask;

  assign busy = state != IDLE || symbol_start || symbol_end || lane_start || gold_start ||
                engine_start || block_release;

endmodule
