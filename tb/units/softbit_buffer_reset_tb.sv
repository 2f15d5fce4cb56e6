`timescale 1ns / 1ps

module softbit_buffer_reset_tb;

  localparam int PACKET_MAX = 65536;
  localparam int RESET_NONE = 0;
  localparam int RESET_CORE = 1;
  localparam int RESET_DEC = 2;
  localparam int RESET_BOTH = 3;

  // clocks and pin resets
  real core_ns = 8.680;
  real dec_ns = 10.000;
  real dec_phase_ns = 3.3;
  real core_reset_ns = 97.7;
  real dec_reset_ns = 30.0;
  real assert_ns = 1.0;

  logic core_clk = 1'b0;
  logic dec_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic dec_rst_n = 1'b0;
  logic core_reset_n;
  logic dec_reset_n;

  logic word_valid = 1'b0;
  logic [31:0] word_data = '0;
  logic word_first = 1'b0;
  logic word_last = 1'b0;
  logic room;
  logic empty;
  logic drop_event;
  logic dec_valid;
  logic [31:0] dec_data;
  logic dec_last;
  logic dec_ready = 1'b1;

  // the top's reset synchronizers, so that each release reaches the buffer on its own clock
  reset_sync u_core_rst_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_reset_n)
  );

  reset_sync u_dec_rst_sync (
    .clk      (dec_clk),
    .rst_n_in (dec_rst_n),
    .test_mode(1'b0),
    .rst_n_out(dec_reset_n)
  );

  softbit_buffer u_dut (
    .core_clk  (core_clk),
    .core_rst_n(core_reset_n),
    .dec_clk   (dec_clk),
    .dec_rst_n (dec_reset_n),
    .scan_en   (1'b0),
    .word_valid(word_valid),
    .word_data (word_data),
    .word_first(word_first),
    .word_last (word_last),
    .room      (room),
    .empty     (empty),
    .drop_event(drop_event),
    .dec_valid (dec_valid),
    .dec_data  (dec_data),
    .dec_last  (dec_last),
    .dec_ready (dec_ready)
  );

  initial begin
    #1;
    forever begin
      #(core_ns / 2.0) core_clk = 1'b1;
      #(core_ns / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    #1;
    #(dec_phase_ns);
    forever #(dec_ns / 2.0) dec_clk = ~dec_clk;
  end

  // run state and reporting
  string sweep_name = "core";
  string profile = "steady";
  int sweep_kind = RESET_CORE;
  int step_index = 0;
  int step_kind = RESET_NONE;
  int step_offset = 0;
  int errors = 0;
  int error_limit = 20;

  task automatic fail(input string message);
    errors++;
    if (errors <= error_limit)
      $display("error at %0.3f ns, step %0d (%s reset, offset %0d): %s", $realtime, step_index,
               kind_name(step_kind), step_offset, message);
    if (errors >= error_limit) begin
      $display("sweep %s %s: stopped after %0d errors", sweep_name, profile, errors);
      $display("SWEEP FAIL");
      $finish;
    end
  endtask

  function automatic string kind_name(input int kind);
    case (kind)
      RESET_CORE: return "core";
      RESET_DEC: return "dec";
      RESET_BOTH: return "both";
      default: return "no";
    endcase
  endfunction

  // packet words: the header carries the packet number in its fields, the rest is a hash of it
  function automatic logic [31:0] scramble(input int id, input int index);
    logic [31:0] value;
    value = 32'(id) * 32'h9e3779b1 + 32'(index) * 32'h85ebca77 + 32'h165667b1;
    value = value ^ (value >> 15);
    value = value * 32'hc2b2ae3d;
    value = value ^ (value >> 13);
    return value;
  endfunction

  function automatic logic [31:0] header_of(input int id, input bit qpsk);
    logic [18:0] number;
    logic [31:0] flags;
    number = 19'(id);
    flags = scramble(id, 0);
    return {6'd0, flags[1:0], 4'd0, number[18:12], qpsk, number[11], number[10:7], number[6:2], number[1:0]};
  endfunction

  function automatic int id_of(input logic [31:0] header);
    return int'({header[19:13], header[11], header[10:7], header[6:2], header[1:0]});
  endfunction

  // packet table, by number
  bit packet_qpsk [PACKET_MAX];
  bit packet_room [PACKET_MAX];
  bit packet_whole [PACKET_MAX];
  bit packet_done [PACKET_MAX];
  bit packet_cut [PACKET_MAX];
  int packet_drops [PACKET_MAX];
  int packet_taken [PACKET_MAX];
  real packet_grant [PACKET_MAX];
  real packet_header [PACKET_MAX];
  real packet_end [PACKET_MAX];
  real packet_read [PACKET_MAX];
  real packet_finish [PACKET_MAX];
  int next_id = 1;

  function automatic logic [31:0] word_of(input int id, input int index);
    if (index == 0)
      return header_of(id, packet_qpsk[id]);
    return scramble(id, index);
  endfunction

  function automatic int length_of(input int id);
    return packet_qpsk[id] ? 49 : 25;
  endfunction

  // resets of the current step
  real core_asserted = -1.0;
  real dec_asserted = -1.0;
  real released = -1.0;
  int core_limit = 0;
  int core_allowed = 0;

  // the write side learns of a decoder reset through a two-stage synchronizer, so a packet that ends
  // within four core cycles of the reset can still be committed and then cleared
  real notice_ns = 4.0 * 8.680;

  function automatic bit reset_within(input real from, input real to);
    return (core_asserted >= from && core_asserted <= to) || (dec_asserted >= from && dec_asserted <= to);
  endfunction

  // the write side, granted like the symbol arbiter: room at the grant, the header 9 cycles later,
  // then a word every 2 (QPSK) or 4 (BPSK) cycles as the demapper packs them
  bit writing = 1'b0;
  bit probe = 1'b0;
  int crossing = 0;
  int crossing_id = 0;
  int step_grants = 0;
  int late_grants = 0;
  int last_granted = 0;
  int drive_state = 0;
  int drive_id = 0;
  int drive_index = 0;
  int drive_wait = 0;
  int drive_gap = 0;
  int ended_id = 0;
  longint unsigned core_cycle = 0;
  longint unsigned ended_cycle = 0;
  bit core_held = 1'b1;

  task automatic grant(input bit with_room);
    logic [31:0] mix;
    drive_id = next_id;
    next_id++;
    if (next_id >= PACKET_MAX) begin
      $display("sweep %s %s: packet table full", sweep_name, profile);
      $display("SWEEP FAIL");
      $finish;
    end
    step_grants++;
    mix = scramble(drive_id, 99);
    packet_qpsk[drive_id] = (step_grants == crossing) ? 1'b1 : mix[4];
    packet_room[drive_id] = with_room;
    packet_grant[drive_id] = $realtime;
    last_granted = drive_id;
    if (with_room && released >= 0.0 && $realtime > released)
      late_grants++;
    if (step_grants == crossing)
      crossing_id = drive_id;
  endtask

  always @(negedge core_clk) begin
    core_cycle++;
    word_valid = 1'b0;
    word_first = 1'b0;
    word_last = 1'b0;

    if (core_reset_n !== 1'b1) begin
      drive_state = 0;
      drive_gap = 0;
      core_held = 1'b1;
    end else begin
      // drop count, one pulse a packet under way or just ended
      if (drop_event !== 1'b0 && drop_event !== 1'b1)
        fail("drop_event unknown");
      if (room !== 1'b0 && room !== 1'b1)
        fail("room unknown");
      if (drop_event === 1'b1) begin
        if (drive_state == 2)
          packet_drops[drive_id]++;
        else if (ended_id != 0 && core_cycle - ended_cycle <= 2)
          packet_drops[ended_id]++;
        else
          fail("drop_event with no packet under way");
      end

      // a probe packet in the first cycle after a core reset, whatever the room
      if (core_held && probe) begin
        grant(room === 1'b1);
        drive_state = 2;
        drive_index = 0;
        drive_wait = 0;
      end
      core_held = 1'b0;

      case (drive_state)
        0: begin
          if (drive_gap > 0) begin
            drive_gap--;
          end else if (writing && room === 1'b1) begin
            grant(1'b1);
            drive_state = 1;
            drive_wait = 9;
          end
        end
        1: begin
          drive_wait--;
          if (drive_wait == 0) begin
            drive_state = 2;
            drive_index = 0;
          end
        end
        default: ;
      endcase

      if (drive_state == 2) begin
        if (drive_wait > 0) begin
          drive_wait--;
        end else begin
          word_valid = 1'b1;
          word_data = word_of(drive_id, drive_index);
          word_first = drive_index == 0;
          word_last = drive_index == length_of(drive_id) - 1;
          if (drive_index == 0)
            packet_header[drive_id] = $realtime;
          if (word_last) begin
            packet_whole[drive_id] = 1'b1;
            packet_end[drive_id] = $realtime;
            ended_id = drive_id;
            ended_cycle = core_cycle;
            drive_state = 0;
            drive_gap = 4;
          end else begin
            drive_index++;
            drive_wait = packet_qpsk[drive_id] ? 1 : 3;
          end
        end
      end
    end
  end

  // the decoder: readiness for the next edge chosen on the falling edge, and the port rules
  int ready_count = 0;
  int since_release = 0;
  bit ready_next = 1'b1;
  bit take_pending = 1'b0;
  bit take_cut = 1'b0;
  logic [31:0] take_data;
  logic take_last;
  bit held = 1'b0;
  logic [31:0] held_data;
  logic held_last;
  int word_in_packet = 0;
  int current_id = 0;
  int current_length = 0;
  bit current_bad = 1'b0;
  int last_taken = 0;
  bit powered = 1'b0;

  always @(negedge dec_reset_n) take_cut = 1'b1;

  always @(negedge dec_clk) begin
    ready_count++;
    if (dec_reset_n !== 1'b1) begin
      if (powered && dec_valid !== 1'b0)
        fail("dec_valid not low while the decoder side is in reset");
      if (word_in_packet > 0 && !current_bad)
        packet_cut[current_id] = 1'b1;
      word_in_packet = 0;
      current_bad = 1'b0;
      held = 1'b0;
      take_pending = 1'b0;
      since_release = 0;
      ready_next = 1'b1;
    end else begin
      if (dec_valid !== 1'b0 && dec_valid !== 1'b1)
        fail("dec_valid unknown");
      if (held && (dec_valid !== 1'b1 || dec_data !== held_data || dec_last !== held_last))
        fail("dec_valid withdrawn or dec_data or dec_last changed before the word was taken");
      if (word_in_packet > 0 && dec_valid !== 1'b1)
        fail($sformatf("dec_valid low after word %0d of packet %0d", word_in_packet - 1, current_id));

      // ready from the first cycle after a decoder reset, then by profile
      since_release++;
      if (since_release <= 4)
        ready_next = 1'b1;
      else if (profile == "backlog")
        ready_next = (ready_count % 3) == 0;
      else
        ready_next = (ready_count % 4) != 3;

      take_pending = dec_valid === 1'b1 && ready_next;
      take_data = dec_data;
      take_last = dec_last;
      held = dec_valid === 1'b1 && !ready_next;
      held_data = dec_data;
      held_last = dec_last;
    end
    dec_ready = ready_next;
    take_cut = 1'b0;
  end

  always @(posedge dec_clk) begin
    if (take_pending && !take_cut)
      take_word(take_data, take_last);
    take_pending = 1'b0;
  end

  task automatic take_word(input logic [31:0] data, input logic last);
    int id;
    if (word_in_packet == 0) begin
      current_bad = 1'b0;
      id = id_of(data);
      current_length = data[12] ? 49 : 25;
      if (data[31:26] != 0 || data[23:20] != 0) begin
        fail($sformatf("word %08h at a packet start is not a header", data));
        current_bad = 1'b1;
      end else if (id < 1 || id >= next_id) begin
        fail($sformatf("header %08h names no packet written", data));
        current_bad = 1'b1;
      end else begin
        packet_taken[id]++;
        packet_read[id] = $realtime;
        if (!packet_whole[id])
          fail($sformatf("packet %0d read before its last word was written", id));
        if (id <= last_taken)
          fail($sformatf("packet %0d read after packet %0d, twice or out of order", id, last_taken));
        if (packet_drops[id] > 0)
          fail($sformatf("packet %0d read although it was counted as dropped", id));
        if (dec_asserted >= 0.0 && packet_whole[id] && packet_end[id] <= dec_asserted)
          fail($sformatf("packet %0d, written before the decoder reset, read after it", id));
        if (core_asserted >= 0.0 && id <= core_limit) begin
          if (id != core_allowed)
            fail($sformatf("packet %0d, committed but not under way at the core reset, read after it", id));
          core_allowed = 0;
        end
        last_taken = id;
      end
      current_id = id;
    end

    if (!current_bad) begin
      if (data !== word_of(current_id, word_in_packet)) begin
        fail($sformatf("packet %0d word %0d read as %08h, written as %08h", current_id, word_in_packet, data,
                       word_of(current_id, word_in_packet)));
        current_bad = 1'b1;
      end else if (last !== (word_in_packet == current_length - 1)) begin
        fail($sformatf("dec_last %b on word %0d of packet %0d of %0d words", last, word_in_packet, current_id,
                       current_length));
        current_bad = 1'b1;
      end
    end

    if (word_in_packet == current_length - 1 || last === 1'b1) begin
      if (!current_bad) begin
        packet_done[current_id] = 1'b1;
        packet_finish[current_id] = $realtime;
      end
      word_in_packet = 0;
    end else begin
      word_in_packet++;
    end
  endtask

  // the packet after the one under way at the read side may still start after a core reset;
  // every later packet that was committed is discarded
  task automatic note_core_reset();
    core_asserted = $realtime;
    core_limit = ended_id;
    core_allowed = 0;
    for (int id = last_taken + 1; id <= core_limit && core_allowed == 0; id++)
      if (packet_whole[id] && packet_drops[id] == 0)
        core_allowed = id;
  endtask

  // results
  int steps = 0;
  int delivered = 0;
  int dropped = 0;
  int cleared = 0;
  int cut = 0;
  int abandoned = 0;
  int probes_dropped = 0;
  int span_cycles = 0;

  task automatic account(input int first_id);
    for (int id = first_id; id < next_id; id++) begin
      if (packet_taken[id] > 1)
        fail($sformatf("packet %0d read %0d times", id, packet_taken[id]));
      if (packet_drops[id] > 1)
        fail($sformatf("packet %0d counted %0d times as dropped", id, packet_drops[id]));
      if (!packet_whole[id]) begin
        abandoned++;
      end else if (packet_done[id]) begin
        if (packet_drops[id] > 0)
          fail($sformatf("packet %0d read whole although it was counted as dropped", id));
        delivered++;
      end else if (packet_drops[id] > 0) begin
        if (packet_room[id] && !reset_within(packet_grant[id] - notice_ns, packet_end[id] + notice_ns))
          fail($sformatf("packet %0d dropped although it had room and no reset was near it", id));
        dropped++;
        if (!packet_room[id])
          probes_dropped++;
      end else if (packet_cut[id] && dec_asserted >= 0.0) begin
        cut++;
      end else begin
        if (!reset_within(packet_end[id] - notice_ns, $realtime))
          fail($sformatf("packet %0d lost without a drop count and with no reset after it was written", id));
        cleared++;
      end
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic settle();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 16) begin
      @(negedge dec_clk);
      waited++;
      if (drive_state == 0 && word_in_packet == 0 && dec_valid === 1'b0 && empty === 1'b1 && room === 1'b1)
        quiet++;
      else
        quiet = 0;
      if (waited == 4000) begin
        fail($sformatf("buffer not empty with room 40 us after the step (empty %b, room %b, dec_valid %b)",
                       empty, room, dec_valid));
        quiet = 16;
      end
    end
  endtask

  // one crossing: packets before it, the crossing packet, a reset at its offset from the crossing's header
  // cycle, and writes on until three packets have been granted after the release
  task automatic step(input int kind, input int offset, input int ahead);
    int first_id;
    int waited;
    step_kind = kind;
    step_offset = offset;
    first_id = next_id;
    core_asserted = -1.0;
    dec_asserted = -1.0;
    released = -1.0;
    core_limit = 0;
    core_allowed = 0;
    step_grants = 0;
    late_grants = 0;
    crossing = ahead + 1;
    probe = kind == RESET_CORE || kind == RESET_BOTH;
    wait_core(1 + step_index % 5);

    writing = 1'b1;
    waited = 0;
    while (crossing_id < first_id && waited < 5000) begin
      @(negedge core_clk);
      waited++;
    end
    if (crossing_id < first_id) begin
      fail("no room for the crossing packet in 43 us");
      return;
    end

    // the header is driven on the 9th falling edge after the grant and written on the rising edge after it
    #(packet_grant[crossing_id] + (9.5 + offset) * core_ns + assert_ns - $realtime);
    if (kind == RESET_CORE || kind == RESET_BOTH) begin
      core_rst_n = 1'b0;
      note_core_reset();
    end
    if (kind == RESET_DEC || kind == RESET_BOTH) begin
      dec_rst_n = 1'b0;
      dec_asserted = $realtime;
    end
    if (kind == RESET_DEC) begin
      #(dec_reset_ns) dec_rst_n = 1'b1;
    end else if (kind == RESET_CORE) begin
      #(core_reset_ns) core_rst_n = 1'b1;
    end else if (kind == RESET_BOTH) begin
      #(dec_reset_ns) dec_rst_n = 1'b1;
      #(core_reset_ns - dec_reset_ns) core_rst_n = 1'b1;
    end
    released = $realtime;

    waited = 0;
    while (late_grants < 3 && waited < 5000) begin
      @(negedge core_clk);
      waited++;
    end
    if (late_grants < 3)
      fail($sformatf("no room for a packet %0.1f us after the release", waited * core_ns / 1000.0));
    writing = 1'b0;
    probe = 1'b0;

    waited = 0;
    while (!packet_done[last_granted] && waited < 4000) begin
      @(negedge dec_clk);
      waited++;
    end
    if (!packet_done[last_granted])
      fail($sformatf("packet %0d, written after the resets, not read in 40 us", last_granted));
    if (kind == RESET_NONE)
      span_cycles = $ceil((packet_finish[crossing_id] - packet_header[crossing_id]) / core_ns);
    settle();
    account(first_id);
    if (kind != RESET_NONE)
      steps++;
    step_index++;
  endtask

  // a run that stops making progress ends as a failure
  real watchdog_ns = 20.0e6;

  initial begin
    #1;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("sweep %s %s: watchdog at %0.0f ns", sweep_name, profile, $realtime);
    $display("SWEEP FAIL");
    $finish;
  end

  initial begin
    int first;
    int last;
    int ahead;
    void'($value$plusargs("sweep=%s", sweep_name));
    void'($value$plusargs("profile=%s", profile));
    void'($value$plusargs("dec_phase_ns=%f", dec_phase_ns));
    void'($value$plusargs("error_limit=%d", error_limit));
    case (sweep_name)
      "dec": sweep_kind = RESET_DEC;
      "both": sweep_kind = RESET_BOTH;
      default: sweep_kind = RESET_CORE;
    endcase
    ahead = profile == "backlog" ? 3 : 1;

    // power-up, both resets low together and each released at its minimum
    #(dec_reset_ns) dec_rst_n = 1'b1;
    #(core_reset_ns - dec_reset_ns) core_rst_n = 1'b1;
    powered = 1'b1;
    settle();

    // the crossing without a reset gives the sweep its span, from the header's cycle to the last word read
    step(RESET_NONE, 0, ahead);
    first = -4;
    last = span_cycles + 4;
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("last=%d", last));
    $display("sweep %s %s: crossing of %0d cycles, resets from cycle %0d to %0d of it", sweep_name, profile,
             span_cycles, first, last);

    for (int offset = first; offset <= last; offset++)
      step(sweep_kind, offset, ahead);

    $display("sweep %s %s: %0d reset steps, %0d packets read whole, %0d dropped and counted (%0d of them probes), %0d cleared, %0d cut at the port by the decoder reset, %0d cut at the write side by the core reset",
             sweep_name, profile, steps, delivered, dropped, probes_dropped, cleared, cut, abandoned);
    $display("sweep %s %s: %0d errors", sweep_name, profile, errors);
    if (errors == 0)
      $display("SWEEP PASS");
    else
      $display("SWEEP FAIL");
    $finish;
  end

endmodule
