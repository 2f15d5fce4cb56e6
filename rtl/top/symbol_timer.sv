module symbol_timer (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        load,
  input  logic        load_arm,
  input  logic [9:0]  load_frame,
  input  logic [2:0]  load_slot,
  input  logic        sample_valid,
  input  logic        sample_start,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  output logic        smp_valid,
  output logic [11:0] smp_i,
  output logic [11:0] smp_q,
  output logic [8:0]  smp_index,
  output logic [2:0]  smp_symbol,
  output logic [2:0]  smp_slot,
  output logic [9:0]  smp_frame,
  output logic        smp_invalid,
  output logic        armed,
  output logic        running,
  output logic [2:0]  position_symbol,
  output logic [2:0]  position_slot,
  output logic [9:0]  position_frame,
  output logic        strobe_error
);

  localparam logic [2:0] GUARD = 3'd7;

  logic [9:0] offset;
  logic [9:0] start_frame;
  logic [2:0] start_slot;
  logic       symbol_invalid;
  logic [6:0] quiet_cycles;
  logic       watchdog_fire;
  logic       event_valid;
  logic       event_strobe;
  logic       event_inserted;
  logic       in_symbol;
  logic       in_body;
  logic [8:0] body_index;
  logic       strobe_start;
  logic       strobe_late;
  logic       strobe_early_body;
  logic       strobe_early_guard;
  logic       strobe_bad;
  logic       invalid_now;
  logic [2:0] next_symbol;
  logic [9:0] next_offset;
  logic [2:0] next_slot;
  logic [9:0] next_frame;
  logic [2:0] pad_count;
  logic [8:0] pad_index;
  logic [2:0] pad_symbol;
  logic [2:0] pad_slot;
  logic [9:0] pad_frame;
  logic       body_take;
  logic       timer_clk;
  logic       sample_taken;
  logic       moving;
  logic       restart;
  logic       pad_start;

  // a load stops the timer at once, but the symbol body under way is still sent whole, with inserted
  // zero samples while the carrier is disabled, because the partition holds a symbol open until its
  // body sample 511
  assign sample_taken = sample_valid && enable;
  assign moving = running || in_body;

  // watchdog
  assign watchdog_fire = moving && (enable || in_body) && !sample_taken && (quiet_cycles == 7'd89);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      quiet_cycles <= '0;
    end else if (!moving || !(enable || in_body) || sample_taken) begin
      quiet_cycles <= '0;
    end else if (watchdog_fire) begin
      quiet_cycles <= 7'd30;
    end else begin
      quiet_cycles <= quiet_cycles + 7'd1;
    end
  end

  // sample events
  assign event_valid = sample_taken || watchdog_fire;
  assign event_strobe = sample_taken && sample_start;
  assign event_inserted = !sample_taken;

  // position of this event
  assign in_symbol = position_symbol != GUARD;
  assign in_body = in_symbol && (offset >= 10'd16);
  assign body_index = 9'(offset - 10'd16);

  // strobe window
  assign strobe_start = in_symbol && (offset == 10'd0);
  assign strobe_late = in_symbol && (offset >= 10'd1) && (offset <= 10'd4);
  assign strobe_early_body = (position_symbol < 3'd6) && (offset >= 10'd524);
  assign strobe_early_guard = !in_symbol && (offset >= 10'd140);
  assign strobe_bad = event_strobe && !(strobe_start || strobe_late || strobe_early_body || strobe_early_guard);

  assign invalid_now = symbol_invalid || (event_inserted && in_body) || (strobe_bad && in_symbol);

  // a stopped timer that is armed starts at a strobe, but inside a body still being sent only in its
  // last four samples, which are then padded as after an early strobe
  assign restart = !running && !load && armed && event_strobe && !(in_body && (offset < 10'd524));
  assign pad_start = event_strobe && !load && ((running && strobe_early_body) || (restart && in_body));

  // next position for a plain advance
  always_comb begin
    next_symbol = position_symbol;
    next_offset = offset + 10'd1;
    next_slot = position_slot;
    next_frame = position_frame;
    if (in_symbol && (offset == 10'd527)) begin
      next_symbol = position_symbol + 3'd1;
      next_offset = '0;
    end else if (!in_symbol && (offset == 10'd143)) begin
      next_symbol = '0;
      next_offset = '0;
      next_slot = (position_slot == 3'd4) ? 3'd0 : position_slot + 3'd1;
      next_frame = (position_slot == 3'd4) ? position_frame + 10'd1 : position_frame;
    end
  end

  // position, padding and sample registers move only on a load, an event or a pad
  // the gate is open in reset too, since a simulation that starts in reset gives these registers no reset edge
  clock_gate u_gate (
    .clk        (core_clk),
    .enable     (load || event_valid || (pad_count != 3'd0) || !core_rst_n),
    .test_enable(scan_en),
    .gclk       (timer_clk)
  );

  // arm, start and count
  always_ff @(posedge timer_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_frame <= '0;
      start_slot <= '0;
    end else if (load) begin
      start_frame <= load_frame;
      start_slot <= load_slot;
    end
  end

  always_ff @(posedge timer_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
      running <= 1'b0;
    end else if (load) begin
      armed <= load_arm;
      running <= 1'b0;
    end else if (restart) begin
      running <= 1'b1;
    end
  end

  always_ff @(posedge timer_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      position_symbol <= '0;
      offset <= '0;
      position_slot <= '0;
      position_frame <= '0;
      symbol_invalid <= 1'b0;
    end else if (restart) begin
      position_symbol <= '0;
      offset <= 10'd1;
      position_slot <= start_slot;
      position_frame <= start_frame;
      symbol_invalid <= 1'b0;
    end else if (event_valid && (in_body || (running && !load))) begin
      if (running && !load && event_strobe && strobe_late) begin
        offset <= 10'd1;
        symbol_invalid <= 1'b0;
      end else if (running && !load && event_strobe && strobe_early_body) begin
        position_symbol <= position_symbol + 3'd1;
        offset <= 10'd1;
        symbol_invalid <= 1'b0;
      end else if (running && !load && event_strobe && strobe_early_guard) begin
        position_symbol <= '0;
        offset <= 10'd1;
        position_slot <= (position_slot == 3'd4) ? 3'd0 : position_slot + 3'd1;
        position_frame <= (position_slot == 3'd4) ? position_frame + 10'd1 : position_frame;
        symbol_invalid <= 1'b0;
      end else begin
        position_symbol <= next_symbol;
        offset <= next_offset;
        position_slot <= next_slot;
        position_frame <= next_frame;
        symbol_invalid <= strobe_start ? 1'b0 : invalid_now;
      end
    end
  end

  // zero padding after an early strobe
  always_ff @(posedge timer_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pad_count <= '0;
      pad_index <= '0;
      pad_symbol <= '0;
      pad_slot <= '0;
      pad_frame <= '0;
    end else if (pad_start) begin
      pad_count <= 3'(10'd528 - offset);
      pad_index <= body_index;
      pad_symbol <= position_symbol;
      pad_slot <= position_slot;
      pad_frame <= position_frame;
    end else if (pad_count != 3'd0) begin
      pad_count <= pad_count - 3'd1;
      pad_index <= pad_index + 9'd1;
    end
  end

  // body samples to the partition
  assign body_take = event_valid && in_body && !pad_start;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      smp_valid <= 1'b0;
      strobe_error <= 1'b0;
    end else begin
      strobe_error <= running && !load && strobe_bad;
      smp_valid <= (pad_count != 3'd0) || body_take;
    end
  end

  always_ff @(posedge timer_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      smp_i <= '0;
      smp_q <= '0;
      smp_index <= '0;
      smp_symbol <= '0;
      smp_slot <= '0;
      smp_frame <= '0;
      smp_invalid <= 1'b0;
    end else begin
      if (pad_count != 3'd0) begin
        smp_i <= '0;
        smp_q <= '0;
        smp_index <= pad_index;
        smp_symbol <= pad_symbol;
        smp_slot <= pad_slot;
        smp_frame <= pad_frame;
        smp_invalid <= pad_index == 9'd511;
      end else if (body_take) begin
        smp_i <= event_inserted ? 12'd0 : sample_i;
        smp_q <= event_inserted ? 12'd0 : sample_q;
        smp_index <= body_index;
        smp_symbol <= position_symbol;
        smp_slot <= position_slot;
        smp_frame <= position_frame;
        smp_invalid <= (body_index == 9'd511) && invalid_now;
      end
    end
  end

endmodule
