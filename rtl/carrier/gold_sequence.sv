module gold_sequence (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,
    input  logic [31:0] user_mask,
    input  logic [2:0]  symbol,
    input  logic [8:0]  cell_id,
    output logic        busy,

    output logic [4:0]  user,
    input  logic [15:0] user_rnti,
    input  logic        user_frame_odd,
    input  logic [1:0]  user_slot_pair,
    input  logic [3:0]  user_unit,
    input  logic [3:0]  user_slot,
    input  logic        user_mod,
    input  logic [6:0]  user_repetition,
    input  logic [2:0]  user_units_code,

    input  logic [4:0]  lookup_user,
    output logic [1:0]  lookup_bits
);

  localparam int STEP = 28;
  localparam logic [11:0] OFFSET = 12'd1600;
  localparam logic [2:0] DMRS_SYMBOL = 3'd4;
  localparam logic [11:0] EXPONENT_TOP = 12'd14;

  function automatic logic [4:0] lowest_user(input logic [31:0] mask);
    lowest_user = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (mask[i]) begin
        lowest_user = 5'(i);
      end
    end
  endfunction

  // 28 new bits follow from the 31 held, without chaining
  function automatic logic [30:0] advance_x1(input logic [30:0] w);
    logic [30:0] n;
    for (int i = 0; i < 3; i++) begin
      n[i] = w[STEP + i];
    end
    for (int k = 0; k < STEP; k++) begin
      n[k + 3] = w[k + 3] ^ w[k];
    end
    return n;
  endfunction

  function automatic logic [30:0] advance_x2(input logic [30:0] w);
    logic [30:0] n;
    for (int i = 0; i < 3; i++) begin
      n[i] = w[STEP + i];
    end
    for (int k = 0; k < STEP; k++) begin
      n[k + 3] = w[k + 3] ^ w[k + 2] ^ w[k + 1] ^ w[k];
    end
    return n;
  endfunction

  function automatic logic [3:0] unit_count(input logic [2:0] code);
    unique case (code)
      3'd6: unit_count = 4'd8;
      3'd7: unit_count = 4'd10;
      default: unit_count = 4'(code) + 4'd1;
    endcase
  endfunction

  // r * r * z^up modulo z^31 + taps, for the polynomial r of degree 30 or less
  function automatic logic [30:0] square_step(input logic [30:0] r, input logic [3:0] taps, input logic up);
    logic [62:0] wide;
    wide = '0;
    for (int i = 0; i < 31; i++) begin
      wide[2 * i] = r[i];
    end
    if (up) begin
      wide = wide << 1;
    end
    for (int k = 62; k >= 31; k--) begin
      if (wide[k]) begin
        wide[k] = 1'b0;
        wide[k - 31 +: 4] = wide[k - 31 +: 4] ^ taps;
      end
    end
    return wide[30:0];
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    FIND,
    LOAD,
    SEED,
    STEP_BITS
  } state_t;

  state_t      state;
  logic [31:0] left;
  logic [30:0] x1;
  logic [30:0] x2;
  logic [11:0] distance;
  logic [1:0]  bits [32];
  logic [2:0]  symbol_in_slot;

  logic [2:0]  data_symbol;
  logic [15:0] seed_rnti;
  logic        seed_frame_odd;
  logic [1:0]  seed_slot_pair;
  logic [3:0]  seed_unit;
  logic [3:0]  seed_slot;
  logic        seed_mod;
  logic [6:0]  data_index;
  logic [9:0]  position;
  logic [11:0] target;
  logic [4:0]  tap;
  logic [31:0] sequence_bits;

  assign data_symbol = symbol_in_slot < 3'd4 ? symbol_in_slot : symbol_in_slot - 3'd1;
  assign data_index = 7'(({3'd0, seed_slot} << 2) + ({3'd0, seed_slot} << 1)) +
                      7'(data_symbol);
  assign position = 10'(({6'd0, seed_unit} << 6) + ({6'd0, seed_unit} << 5)) + 10'(data_index);
  assign target = OFFSET + (seed_mod ? {1'b0, position, 1'b0} : {2'd0, position});
  assign tap = distance[4:0];
  assign sequence_bits = {1'b0, x1 ^ x2};

  // the DMRS reference bit c(n) of c_init = 35 at n = slots_tx, from z^(n + 1600) modulo each
  // register's polynomial, one exponent bit a cycle from the top
  logic        dmrs;
  logic [10:0] units_sent;
  logic [14:0] exponent;
  logic        exponent_bit;
  logic [30:0] x1_step;
  logic [30:0] x2_step;
  logic        dmrs_bit;

  assign dmrs = symbol_in_slot == DMRS_SYMBOL;
  assign units_sent = 11'(user_repetition) * 11'(unit_count(user_units_code)) + 11'(user_unit);
  assign exponent = 15'({units_sent, user_slot}) + 15'(OFFSET);
  assign exponent_bit = exponent[distance[3:0]];
  assign x1_step = square_step(x1, 4'b1001, exponent_bit);
  assign x2_step = square_step(x2, 4'b1111, exponent_bit);
  assign dmrs_bit = x1_step[0] ^ x2_step[0] ^ x2_step[1] ^ x2_step[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      left <= '0;
      user <= '0;
      symbol_in_slot <= '0;
      for (int u = 0; u < 32; u++) begin
        bits[u] <= '0;
      end
    end else begin
      unique case (state)
        IDLE: begin
          if (start) begin
            left <= user_mask;
            symbol_in_slot <= symbol;
            state <= FIND;
          end
        end
        FIND: begin
          if (|left) begin
            user <= lowest_user(left);
            left <= left & ~(32'd1 << lowest_user(left));
            state <= LOAD;
          end else begin
            state <= IDLE;
          end
        end
        LOAD: begin
          state <= SEED;
        end
        SEED: begin
          state <= STEP_BITS;
        end
        STEP_BITS: begin
          if (dmrs) begin
            if (distance == '0) begin
              bits[user] <= {1'b0, dmrs_bit};
              state <= FIND;
            end
          end else if (distance <= 12'd29) begin
            bits[user] <= {sequence_bits[tap + 5'd1], sequence_bits[tap]};
            state <= FIND;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      seed_rnti <= user_rnti;
      seed_frame_odd <= user_frame_odd;
      seed_slot_pair <= user_slot_pair;
      seed_unit <= user_unit;
      seed_slot <= user_slot;
      seed_mod <= user_mod;
    end
    if (state == SEED) begin
      x1 <= 31'd1;
      x2 <= dmrs ? 31'd1 : {1'b0, seed_rnti, seed_frame_odd, 2'd0, seed_slot_pair, cell_id};
      distance <= dmrs ? EXPONENT_TOP : target;
    end else if (state == STEP_BITS && dmrs) begin
      x1 <= x1_step;
      x2 <= x2_step;
      distance <= distance - 12'd1;
    end else if (state == STEP_BITS && distance > 12'd29) begin
      x1 <= advance_x1(x1);
      x2 <= advance_x2(x2);
      distance <= distance - 12'(STEP);
    end
  end

  assign lookup_bits = bits[lookup_user];
  assign busy = state != IDLE;

endmodule
