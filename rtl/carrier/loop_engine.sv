module loop_engine (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,
    input  logic [2:0]  symbol,
    input  logic        invalid,
    input  logic [31:0] onair_mask,
    input  logic [31:0] suspended_mask,
    input  logic [4:0]  kp,
    input  logic [4:0]  kf,
    input  logic [3:0]  cell_low,
    output logic        busy,
    output logic        done,

    output logic [4:0]  user,
    input  logic [5:0]  user_subcarrier,
    input  logic        user_mod,
    input  logic        user_dmrs_only,
    input  logic        user_acquired,
    input  logic [3:0]  user_slot,
    input  logic [1:0]  user_gold,
    input  logic [3:0]  user_unit,
    input  logic [6:0]  user_repetition,
    input  logic [2:0]  user_reps,
    input  logic [4:0]  user_first,
    output logic        acquire,
    output logic [4:0]  acquire_user,

    output logic        mem_req,
    output logic        mem_we,
    output logic [5:0]  mem_addr,
    output logic [47:0] mem_din,
    output logic [2:0]  mem_fields,
    output logic        mem_lock,
    output logic        mem_unlock,
    input  logic        mem_grant,
    input  logic        mem_rvalid,
    input  logic [47:0] mem_rdata,

    output logic        item_valid,
    input  logic        item_ready,
    output logic [22:0] item_i,
    output logic [22:0] item_q,
    output logic [6:0]  item_index,
    output logic        item_invalid,
    output logic [1:0]  item_gold,
    output logic        item_mod,
    output logic [3:0]  item_unit,
    output logic [6:0]  item_repetition,
    output logic [2:0]  item_reps,
    output logic [4:0]  item_first,
    input  logic        combiner_busy
);

  function automatic logic [4:0] lowest_user(input logic [31:0] mask);
    lowest_user = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (mask[i]) begin
        lowest_user = 5'(i);
      end
    end
  endfunction

  function automatic logic [23:0] angle_step(input logic [3:0] i);
    unique case (i)
      4'd0: angle_step = 24'd2097152;
      4'd1: angle_step = 24'd1238021;
      4'd2: angle_step = 24'd654136;
      4'd3: angle_step = 24'd332050;
      4'd4: angle_step = 24'd166669;
      4'd5: angle_step = 24'd83416;
      4'd6: angle_step = 24'd41718;
      4'd7: angle_step = 24'd20860;
      4'd8: angle_step = 24'd10430;
      4'd9: angle_step = 24'd5215;
      4'd10: angle_step = 24'd2608;
      4'd11: angle_step = 24'd1304;
      4'd12: angle_step = 24'd652;
      4'd13: angle_step = 24'd326;
      4'd14: angle_step = 24'd163;
      4'd15: angle_step = 24'd81;
    endcase
  endfunction

  typedef enum logic [3:0] {
    IDLE,
    FIND,
    READ_INTEGRAL,
    READ_STATE,
    WAIT_STATE,
    ROTATE_INIT,
    ROTATE,
    ERROR,
    UPDATE,
    WRITE,
    FINISH
  } state_t;

  state_t      state;
  logic [31:0] onair_left;
  logic [31:0] suspended_left;
  logic        on_air;
  logic [1:0]  reads_left;
  logic [3:0]  iteration;
  logic        dmrs;
  logic        symbol_invalid;
  logic [2:0]  symbol_in_slot;

  // per-user working registers
  logic signed [22:0] derotated_i;
  logic signed [22:0] derotated_q;
  logic signed [22:0] sum_pq;
  logic signed [22:0] diff_qp;
  logic [23:0]        phase;
  logic [23:0]        frequency;
  logic [23:0]        phase_write;
  logic [23:0]        frequency_write;
  logic signed [25:0] x;
  logic signed [25:0] y;
  logic [23:0]        theta;
  logic signed [23:0] error;
  logic               update_loop;
  logic               update_acquire;

  // derotation by the symbol counter
  logic               parity;
  logic signed [21:0] integral_i;
  logic signed [21:0] integral_q;

  assign parity = user_slot[0] ^ symbol_in_slot[0];
  assign integral_i = mem_rdata[21:0];
  assign integral_q = mem_rdata[43:22];

  logic [2:0] data_symbol;

  assign data_symbol = symbol_in_slot < 3'd4 ? symbol_in_slot : symbol_in_slot - 3'd1;

  // cordic iteration
  logic signed [25:0] x_shift;
  logic signed [25:0] y_shift;

  assign x_shift = x >>> iteration;
  assign y_shift = y >>> iteration;

  // reference and error
  logic        reference_bit;
  logic [23:0] theta_reference;
  logic        decision;

  assign reference_bit = user_gold[0] ^ (^(cell_low & user_slot));
  assign decision = 1'((theta + 24'h200000) >> 23);

  always_comb begin
    if (dmrs) begin
      theta_reference = reference_bit ? 24'hA00000 : 24'h200000;
    end else if (user_mod) begin
      theta_reference = {theta[23:22], 22'h200000};
    end else begin
      theta_reference = {decision, 23'h200000};
    end
  end

  // loop update
  logic [23:0] phase_update;
  logic [23:0] frequency_update;
  logic [23:0] residual;
  logic [23:0] nominal;
  logic signed [23:0] phase_step;
  logic signed [23:0] frequency_step;

  assign phase_step = error >>> kp;
  assign frequency_step = error >>> kf;

  assign nominal = {10'(({4'd0, user_subcarrier} << 1) - 10'd47), 14'd0};
  assign residual = frequency - nominal;

  always_comb begin
    phase_update = phase;
    frequency_update = frequency;
    if (!on_air) begin
      phase_update = phase + (residual << 12) - (residual << 8);
    end else if (update_acquire) begin
      phase_update = phase + error;
    end else if (update_loop) begin
      phase_update = phase + phase_step;
      frequency_update = frequency + frequency_step;
    end
  end

  // memory requests
  always_comb begin
    mem_req = 1'b0;
    mem_we = 1'b0;
    mem_addr = {1'b0, user};
    mem_din = {frequency_write, phase_write};
    mem_fields = 3'b111;
    mem_lock = 1'b0;
    mem_unlock = 1'b0;
    unique case (state)
      READ_INTEGRAL: begin
        mem_req = 1'b1;
        mem_addr = {1'b1, user};
        mem_lock = 1'b1;
      end
      READ_STATE: begin
        mem_req = 1'b1;
        mem_lock = 1'b1;
      end
      WRITE: begin
        mem_req = !on_air || dmrs || !item_valid || item_ready;
        mem_we = 1'b1;
        mem_unlock = 1'b1;
      end
      default: begin
      end
    endcase
  end

  logic item_send;

  assign item_send = state == WRITE && mem_grant && on_air && !dmrs;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      onair_left <= '0;
      suspended_left <= '0;
      on_air <= 1'b0;
      user <= '0;
      reads_left <= '0;
      iteration <= '0;
      dmrs <= 1'b0;
      symbol_invalid <= 1'b0;
      symbol_in_slot <= '0;
      done <= 1'b0;
      acquire <= 1'b0;
      acquire_user <= '0;
      item_valid <= 1'b0;
    end else begin
      done <= 1'b0;
      acquire <= 1'b0;
      if (item_valid && item_ready) begin
        item_valid <= 1'b0;
      end
      if (state == UPDATE) begin
      phase_write <= phase_update;
      frequency_write <= frequency_update;
    end

    if (item_send) begin
        item_valid <= 1'b1;
      end
      unique case (state)
        IDLE: begin
          if (start) begin
            onair_left <= onair_mask;
            suspended_left <= symbol == 3'd0 ? suspended_mask & ~onair_mask : '0;
            dmrs <= symbol == 3'd4;
            symbol_invalid <= invalid;
            symbol_in_slot <= symbol;
            state <= FIND;
          end
        end
        FIND: begin
          if (|onair_left) begin
            user <= lowest_user(onair_left);
            onair_left <= onair_left & ~(32'd1 << lowest_user(onair_left));
            on_air <= 1'b1;
            reads_left <= 2'd2;
            state <= READ_INTEGRAL;
          end else if (|suspended_left) begin
            user <= lowest_user(suspended_left);
            suspended_left <= suspended_left & ~(32'd1 << lowest_user(suspended_left));
            on_air <= 1'b0;
            reads_left <= 2'd1;
            state <= READ_STATE;
          end else begin
            state <= FINISH;
          end
        end
        READ_INTEGRAL: begin
          if (mem_grant) begin
            state <= READ_STATE;
          end
        end
        READ_STATE: begin
          if (mem_grant) begin
            state <= WAIT_STATE;
          end
        end
        WAIT_STATE: begin
          if (mem_rvalid) begin
            reads_left <= reads_left - 1'b1;
            if (reads_left == 2'd1) begin
              state <= on_air ? ROTATE_INIT : UPDATE;
            end
          end
        end
        ROTATE_INIT: begin
          iteration <= '0;
          state <= ROTATE;
        end
        ROTATE: begin
          iteration <= iteration + 1'b1;
          if (iteration == 4'd15) begin
            state <= ERROR;
          end
        end
        ERROR: begin
          state <= UPDATE;
        end
        UPDATE: begin
          state <= WRITE;
        end
        WRITE: begin
          if (mem_grant) begin
            if (on_air && update_acquire) begin
              acquire <= 1'b1;
              acquire_user <= user;
            end
            state <= FIND;
          end
        end
        FINISH: begin
          if (!item_valid && !combiner_busy) begin
            done <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // datapath
  always_ff @(posedge clk) begin
    if (state == WAIT_STATE && mem_rvalid) begin
      if (reads_left == 2'd2) begin
        sum_pq <= 23'(integral_i) + 23'(integral_q);
        diff_qp <= 23'(integral_q) - 23'(integral_i);
        if (parity && !user_mod) begin
          derotated_i <= 23'(integral_q);
          derotated_q <= -23'(integral_i);
        end else begin
          derotated_i <= 23'(integral_i);
          derotated_q <= 23'(integral_q);
        end
      end else begin
        phase <= mem_rdata[23:0];
        frequency <= mem_rdata[47:24];
        if (parity && user_mod) begin
          derotated_i <= 23'((31'(sum_pq) * 31'sd181) >>> 8);
          derotated_q <= 23'((31'(diff_qp) * 31'sd181) >>> 8);
        end
      end
    end

    if (state == ROTATE_INIT) begin
      x <= derotated_i < 0 ? -26'(derotated_i) : 26'(derotated_i);
      y <= derotated_i < 0 ? -26'(derotated_q) : 26'(derotated_q);
      theta <= derotated_i < 0 ? 24'h800000 : 24'h000000;
    end

    if (state == ROTATE) begin
      if (y >= 0) begin
        x <= x + y_shift;
        y <= y - x_shift;
        theta <= theta + angle_step(iteration);
      end else begin
        x <= x - y_shift;
        y <= y + x_shift;
        theta <= theta - angle_step(iteration);
      end
    end

    if (state == ERROR) begin
      error <= theta - theta_reference;
      update_acquire <= !symbol_invalid && dmrs && !user_acquired;
      update_loop <= !symbol_invalid && user_acquired && (dmrs || !user_dmrs_only);
    end

    if (item_send) begin
      item_i <= derotated_i;
      item_q <= derotated_q;
      item_index <= 7'(({3'd0, user_slot} << 2) + ({3'd0, user_slot} << 1)) +
                    7'(data_symbol);
      item_invalid <= symbol_invalid;
      item_gold <= user_gold;
      item_mod <= user_mod;
      item_unit <= user_unit;
      item_repetition <= user_repetition;
      item_reps <= user_reps;
      item_first <= user_first;
    end
  end

  assign busy = state != IDLE || item_valid;

endmodule
