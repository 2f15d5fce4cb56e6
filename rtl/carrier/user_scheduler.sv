module user_scheduler (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        config_write,
    input  logic [4:0]  config_user,
    input  logic        config_word,
    input  logic [28:0] config_wdata,
    output logic [31:0] config_rdata,
    output logic        refused,
    input  logic [7:0]  gap_period,
    input  logic [7:0]  gap_length,

    input  logic        symbol_start,
    input  logic        symbol_end,
    input  logic        symbol_open,
    input  logic [2:0]  symbol,
    input  logic [2:0]  slot,
    input  logic [9:0]  frame,
    output logic [31:0] onair_mask,
    output logic [31:0] suspended_mask,
    output logic [31:0] finish_mask,
    output logic [31:0] stop_mask,
    output logic        any_active,
    output logic        busy,

    input  logic        acquire,
    input  logic [4:0]  acquire_user,
    input  logic        release_slot,
    input  logic [4:0]  release_index,

    input  logic [4:0]  lane_user,
    output logic [5:0]  lane_subcarrier,

    input  logic [4:0]  view_user,
    output logic [5:0]  view_subcarrier,
    output logic        view_mod,
    output logic        view_dmrs_only,
    output logic        view_acquired,
    output logic [3:0]  view_slot,
    output logic [3:0]  view_unit,
    output logic [6:0]  view_repetition,
    output logic [2:0]  view_units_code,
    output logic [2:0]  view_reps,
    output logic [4:0]  view_first,
    output logic [3:0]  view_shift,

    input  logic        gold_select,
    input  logic [4:0]  gold_user,
    output logic [15:0] gold_rnti,
    output logic        gold_frame_odd,
    output logic [1:0]  gold_slot_pair,
    output logic [3:0]  gold_unit,
    output logic [3:0]  gold_slot,
    output logic        gold_mod
);

  function automatic logic [3:0] unit_count(input logic [2:0] code);
    unique case (code)
      3'd6: unit_count = 4'd8;
      3'd7: unit_count = 4'd10;
      default: unit_count = 4'(code) + 4'd1;
    endcase
  endfunction

  // configuration
  logic [31:0] active;
  logic [5:0]  subcarrier [32];
  logic        mod [32];
  logic        dmrs_only [32];
  logic [2:0]  units_code [32];
  logic [2:0]  reps_code [32];
  logic [4:0]  first [32];
  logic [3:0]  shift [32];
  logic [15:0] rnti [32];
  logic [9:0]  start_frame [32];
  logic [2:0]  start_slot [32];

  // progress
  logic [31:0] started;
  logic        suspended [32];
  logic [31:0] stopping;
  logic [31:0] acquired;
  logic [3:0]  slot_in_unit [32];
  logic [3:0]  unit [32];
  logic [6:0]  repetition [32];
  logic [7:0]  gap_count [32];
  logic [31:0] frame_odd;
  logic [63:0] slot_pair;
  logic [31:0] occupied;

  // configuration words of the inactive users
  for (genvar u = 0; u < 32; u++) begin : g_user
    logic [23:1] word0;
    logic [28:0] word1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word0 <= '0;
      end else if (config_write && config_user == 5'(u) && !active[u] && !config_word) begin
        word0 <= config_wdata[23:1];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word1 <= '0;
      end else if (config_write && config_user == 5'(u) && !active[u] && config_word) begin
        word1 <= config_wdata[28:0];
      end
    end

    assign subcarrier[u] = word0[6:1];
    assign mod[u] = word0[7];
    assign dmrs_only[u] = word0[8];
    assign units_code[u] = word0[11:9];
    assign reps_code[u] = word0[14:12];
    assign first[u] = word0[19:15];
    assign shift[u] = word0[23:20];
    assign rnti[u] = word1[15:0];
    assign start_frame[u] = word1[25:16];
    assign start_slot[u] = word1[28:26];
  end

  // activation check
  logic [4:0]  slots_needed;
  logic [5:0]  range_end;
  logic [31:0] range_mask;
  logic        fits;
  logic [3:0]  request_units;

  assign request_units = unit_count(config_wdata[11:9]);
  assign slots_needed = config_wdata[14:12] == 3'd0 ? {1'b0, request_units} : {request_units, 1'b0};
  assign range_end = {1'b0, config_wdata[19:15]} + {1'b0, slots_needed};
  assign range_mask = ((32'd1 << slots_needed) - 32'd1) << config_wdata[19:15];
  assign fits = range_end <= 6'd32 && (range_mask & occupied) == '0;

  // one read port serves the slot end walk, the Gold unit, the engine and the readout queue,
  // which never run at the same time
  logic        walking;
  logic [4:0]  walk_user;
  logic [4:0]  shared_user;

  assign shared_user = walking ? walk_user : gold_select ? gold_user : view_user;

  // slot end walk, one user a cycle
  logic [2:0]  current_symbol;
  logic        walk_active;
  logic        walk_started;
  logic        walk_stopping;
  logic        walk_suspended;
  logic [3:0]  walk_slot;
  logic [3:0]  walk_unit;
  logic [6:0]  walk_repetition;
  logic [7:0]  walk_gap;
  logic [3:0]  walk_units;
  logic        walk_unit_last;
  logic        walk_finished;
  logic        walk_slot_end;
  logic        bank_write;
  logic        next_suspended;
  logic [3:0]  next_slot;
  logic [3:0]  next_unit;
  logic [6:0]  next_repetition;
  logic [7:0]  next_gap;

  assign walk_active = active[shared_user];
  assign walk_started = started[shared_user];
  assign walk_stopping = stopping[shared_user];
  assign walk_suspended = suspended[shared_user];
  assign walk_slot = slot_in_unit[shared_user];
  assign walk_unit = unit[shared_user];
  assign walk_repetition = repetition[shared_user];
  assign walk_gap = gap_count[shared_user];
  assign walk_units = unit_count(units_code[shared_user]);
  assign walk_unit_last = walk_slot == 4'd15 && walk_unit == walk_units - 4'd1;
  assign walk_finished = walk_unit_last && {1'b0, walk_repetition} == (8'd1 << reps_code[shared_user]) - 8'd1;
  assign walk_slot_end = walking && walk_active && walk_started && !walk_stopping && current_symbol == 3'd6;

  always_comb begin
    bank_write = walk_slot_end;
    next_suspended = walk_suspended;
    next_slot = walk_slot;
    next_unit = walk_unit;
    next_repetition = walk_repetition;
    next_gap = walk_gap;
    if (walk_suspended) begin
      next_gap = walk_gap - 1'b1;
      if (walk_gap == 8'd1) begin
        next_suspended = 1'b0;
      end
    end else begin
      next_slot = walk_slot + 1'b1;
      if (walk_unit_last) begin
        next_unit = '0;
        next_repetition = walk_repetition + 1'b1;
      end else if (walk_slot == 4'd15) begin
        next_unit = walk_unit + 1'b1;
      end
      if (gap_period != '0 && walk_gap + 8'd1 == gap_period) begin
        next_gap = '0;
        if (gap_length != '0) begin
          next_suspended = 1'b1;
          next_gap = gap_length;
        end
      end else begin
        next_gap = walk_gap + 1'b1;
      end
    end
  end

  // start of transmission
  logic [31:0] starting;

  always_comb begin
    for (int u = 0; u < 32; u++) begin
      starting[u] = symbol_start && active[u] && !started[u] && !stopping[u] && symbol == 3'd0 &&
                    frame == start_frame[u] && slot == start_slot[u];
    end
  end

  // slot counters of each user, written by the walk or the start
  for (genvar u = 0; u < 32; u++) begin : g_counters
    logic [23:0] counters;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counters <= '0;
      end else if (starting[u] || (bank_write && walk_user == 5'(u))) begin
        if (walking) begin
          counters <= {next_suspended, next_slot, next_unit, next_repetition, next_gap};
        end else begin
          counters <= '0;
        end
      end
    end

    assign suspended[u] = counters[23];
    assign slot_in_unit[u] = counters[22:19];
    assign unit[u] = counters[18:15];
    assign repetition[u] = counters[14:8];
    assign gap_count[u] = counters[7:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 1'b0;
      occupied <= '0;
      onair_mask <= '0;
      suspended_mask <= '0;
      finish_mask <= '0;
      stop_mask <= '0;
      walking <= 1'b0;
      walk_user <= '0;
      current_symbol <= '0;
      for (int u = 0; u < 32; u++) begin
        active[u] <= 1'b0;
        started[u] <= 1'b0;
        stopping[u] <= 1'b0;
        acquired[u] <= 1'b0;
        frame_odd[u] <= 1'b0;
        slot_pair[2 * u +: 2] <= '0;
      end
    end else begin
      refused <= 1'b0;
      finish_mask <= '0;
      stop_mask <= '0;

      // configuration writes
      if (config_write && !config_word) begin
        if (!active[config_user]) begin
          if (config_wdata[0]) begin
            if (fits) begin
              active[config_user] <= 1'b1;
              started[config_user] <= 1'b0;
              stopping[config_user] <= 1'b0;
              occupied <= occupied | range_mask;
            end else begin
              refused <= 1'b1;
            end
          end
        end else if (!config_wdata[0]) begin
          stopping[config_user] <= 1'b1;
        end
      end

      if (release_slot) begin
        occupied[release_index] <= 1'b0;
      end

      if (acquire) begin
        acquired[acquire_user] <= 1'b1;
      end

      // a stop outside a symbol applies at once, inside one at its end
      for (int u = 0; u < 32; u++) begin
        if (stopping[u] && !symbol_open && !walking) begin
          stopping[u] <= 1'b0;
          active[u] <= 1'b0;
          started[u] <= 1'b0;
          stop_mask[u] <= 1'b1;
        end
      end

      // symbol start
      if (symbol_start) begin
        current_symbol <= symbol;
        for (int u = 0; u < 32; u++) begin
          if (starting[u]) begin
            started[u] <= 1'b1;
            acquired[u] <= 1'b0;
            frame_odd[u] <= frame[0];
            slot_pair[2 * u +: 2] <= slot[2:1];
          end else if (active[u] && started[u] && !suspended[u] && symbol == 3'd0 &&
                       slot_in_unit[u] == '0 && unit[u] == '0) begin
            frame_odd[u] <= frame[0];
            slot_pair[2 * u +: 2] <= slot[2:1];
          end
          onair_mask[u] <= starting[u] || (active[u] && started[u] && !stopping[u] && !suspended[u]);
          suspended_mask[u] <= active[u] && started[u] && !stopping[u] && suspended[u];
        end
      end

      // symbol end
      if (symbol_end) begin
        walking <= 1'b1;
        walk_user <= '0;
      end else if (walking) begin
        walk_user <= walk_user + 1'b1;
        if (walk_user == 5'd31) begin
          walking <= 1'b0;
        end
        if (walk_active && walk_stopping) begin
          stopping[walk_user] <= 1'b0;
          active[walk_user] <= 1'b0;
          started[walk_user] <= 1'b0;
          stop_mask[walk_user] <= 1'b1;
        end else if (walk_slot_end && !walk_suspended && walk_finished) begin
          active[walk_user] <= 1'b0;
          started[walk_user] <= 1'b0;
          finish_mask[walk_user] <= 1'b1;
        end
      end
    end
  end

  assign busy = walking;

  always_comb begin
    any_active = 1'b0;
    for (int u = 0; u < 32; u++) begin
      any_active = any_active | active[u];
    end
  end

  // configuration read
  always_comb begin
    if (config_word) begin
      config_rdata = {3'd0, start_slot[config_user], start_frame[config_user], rnti[config_user]};
    end else begin
      config_rdata = {8'd0, shift[config_user], first[config_user], reps_code[config_user],
                      units_code[config_user], dmrs_only[config_user], mod[config_user],
                      subcarrier[config_user], active[config_user]};
    end
  end

  // views
  assign lane_subcarrier = subcarrier[lane_user];

  assign view_subcarrier = subcarrier[shared_user];
  assign view_mod = mod[shared_user];
  assign view_dmrs_only = dmrs_only[shared_user];
  assign view_acquired = acquired[shared_user];
  assign view_slot = slot_in_unit[shared_user];
  assign view_unit = unit[shared_user];
  assign view_repetition = repetition[shared_user];
  assign view_units_code = units_code[shared_user];
  assign view_reps = reps_code[shared_user];
  assign view_first = first[shared_user];
  assign view_shift = shift[shared_user];

  assign gold_rnti = rnti[shared_user];
  assign gold_frame_odd = frame_odd[shared_user];
  assign gold_slot_pair = slot_pair[2 * shared_user +: 2];
  assign gold_unit = unit[shared_user];
  assign gold_slot = slot_in_unit[shared_user];
  assign gold_mod = mod[shared_user];

endmodule
