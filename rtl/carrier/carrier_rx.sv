module carrier_rx #(
    parameter int BLOCK_LEN = 8
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        scan_en,
    input  logic [5:0]  scan_in,
    output logic [5:0]  scan_out,

    input  logic        smp_valid,
    input  logic [11:0] smp_i,
    input  logic [11:0] smp_q,
    input  logic [8:0]  smp_index,
    input  logic [2:0]  smp_symbol,
    input  logic [2:0]  smp_slot,
    input  logic [9:0]  smp_frame,
    input  logic        smp_invalid,

    input  logic        cfg_req,
    input  logic        cfg_we,
    input  logic [9:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,

    output logic        sym_req,
    input  logic        sym_grant,
    output logic        sym_valid,
    output logic [31:0] sym_data,
    output logic        sym_last,

    output logic        sts_idle,
    output logic        sts_done,
    output logic        sts_refused,
    output logic        sts_drop,
    output logic        sts_overrun
);

  localparam int IW = $clog2(BLOCK_LEN);

  // scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out = '0;

  // entry gate
  logic clk;
  logic clock_enable;
  logic core_busy;

  clock_gate u_entry_gate (
      .clk        (core_clk),
      .enable     (clock_enable),
      .test_enable(scan_en),
      .gclk       (clk)
  );

  // configuration port on the free clock
  logic        request;
  logic        request_we;
  logic [9:0]  request_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] request_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        reply;
  logic [31:0] reply_rdata;
  logic        idle;
  logic        done_event;
  logic        refused_event;
  logic        drop_event;
  logic        overrun;

  cfg_slice u_cfg_slice (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .cfg_req      (cfg_req),
      .cfg_we       (cfg_we),
      .cfg_addr     (cfg_addr),
      .cfg_wdata    (cfg_wdata),
      .cfg_ack      (cfg_ack),
      .cfg_rdata    (cfg_rdata),
      .request      (request),
      .request_we   (request_we),
      .request_addr (request_addr),
      .request_wdata(request_wdata),
      .reply        (reply),
      .reply_rdata  (reply_rdata),
      .core_busy    (core_busy),
      .clock_enable (clock_enable),
      .idle         (idle),
      .done_event   (done_event),
      .refused_event(refused_event),
      .drop_event   (drop_event),
      .overrun      (overrun),
      .sts_idle     (sts_idle),
      .sts_done     (sts_done),
      .sts_refused  (sts_refused),
      .sts_drop     (sts_drop),
      .sts_overrun  (sts_overrun)
  );

  // sample and grant port registers
  logic        smp_valid_q;
  logic [11:0] smp_i_q;
  logic [11:0] smp_q_q;
  logic [8:0]  smp_index_q;
  logic [2:0]  smp_symbol_q;
  logic [2:0]  smp_slot_q;
  logic [9:0]  smp_frame_q;
  logic        smp_invalid_q;
  logic        sym_grant_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      smp_valid_q <= 1'b0;
      sym_grant_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
      sym_grant_q <= sym_grant;
    end
  end

  always_ff @(posedge clk) begin
    smp_i_q <= smp_i;
    smp_q_q <= smp_q;
    smp_index_q <= smp_index;
    smp_symbol_q <= smp_symbol;
    smp_slot_q <= smp_slot;
    smp_frame_q <= smp_frame;
    smp_invalid_q <= smp_invalid;
  end

  // partition registers
  logic [4:0]  kp;
  logic [4:0]  kf;
  logic [8:0]  cell_id;
  logic [7:0]  gap_period;
  logic [7:0]  gap_length;
  logic        overrun_event;
  logic [31:0] lane_cycles;
  logic [31:0] lane_samples;
  logic        counters_clear;
  logic        user_write;
  logic [4:0]  user_index;
  logic        user_word;
  logic [31:0] user_rdata;
  logic        config_mem_req;
  logic        config_mem_we;
  logic [5:0]  config_mem_addr;
  logic [47:0] config_mem_din;
  logic [2:0]  config_mem_fields;
  logic        config_mem_grant;
  logic        config_mem_rvalid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] mem_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  carrier_regs u_regs (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .request       (request),
      .request_we    (request_we),
      .request_addr  (request_addr),
      .request_wdata (request_wdata[23:0]),
      .reply         (reply),
      .reply_rdata   (reply_rdata),
      .kp            (kp),
      .kf            (kf),
      .cell_id       (cell_id),
      .gap_period    (gap_period),
      .gap_length    (gap_length),
      .idle          (idle),
      .overrun_event (overrun_event),
      .refused_event (refused_event),
      .drop_event    (drop_event),
      .overrun       (overrun),
      .lane_cycles   (lane_cycles),
      .lane_samples  (lane_samples),
      .counters_clear(counters_clear),
      .user_write    (user_write),
      .user_index    (user_index),
      .user_word     (user_word),
      .user_rdata    (user_rdata),
      .mem_req       (config_mem_req),
      .mem_we        (config_mem_we),
      .mem_addr      (config_mem_addr),
      .mem_din       (config_mem_din),
      .mem_fields        (config_mem_fields),
      .mem_grant     (config_mem_grant),
      .mem_rvalid    (config_mem_rvalid),
      .mem_rdata     (mem_rdata[47:0])
  );

  // sample buffer
  logic           any_active;
  logic           read_half;
  logic [IW-1:0]  read_index;
  logic [23:0]    read_data;
  logic           block_ready;
  logic           block_half;
  logic           block_first;
  logic           block_last;
  logic [2:0]     block_symbol;
  logic [2:0]     block_slot;
  logic [9:0]     block_frame;
  logic           block_invalid;
  logic           block_release;
  logic           buffer_busy;

  sample_buffer #(
      .BLOCK_LEN(BLOCK_LEN)
  ) u_sample_buffer (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .enable       (any_active),
      .smp_valid    (smp_valid_q),
      .smp_i        (smp_i_q),
      .smp_q        (smp_q_q),
      .smp_index    (smp_index_q),
      .smp_symbol   (smp_symbol_q),
      .smp_slot     (smp_slot_q),
      .smp_frame    (smp_frame_q),
      .smp_invalid  (smp_invalid_q),
      .read_half    (read_half),
      .read_index   (read_index),
      .read_data    (read_data),
      .block_ready  (block_ready),
      .block_half   (block_half),
      .block_first  (block_first),
      .block_last   (block_last),
      .block_symbol (block_symbol),
      .block_slot   (block_slot),
      .block_frame  (block_frame),
      .block_invalid(block_invalid),
      .block_release(block_release),
      .busy         (buffer_busy),
      .overrun      (overrun_event)
  );

  // symbol sequence
  logic        symbol_start;
  logic        symbol_end;
  logic        symbol_open;
  logic [31:0] onair_mask;
  logic [31:0] suspended_mask;
  logic        lane_start;
  logic        lane_slot_first;
  logic        lane_busy;
  logic        lane_samples_done;
  logic        span_start;
  logic        gold_start;
  logic [31:0] gold_mask;
  logic        gold_busy;
  logic        engine_start;
  logic [2:0]  engine_symbol;
  logic        engine_invalid;
  logic        engine_done;
  logic        retire_busy;
  logic        scheduler_busy;
  logic        sequencer_busy;

  pass_sequencer u_sequencer (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .enable         (any_active),
      .block_ready    (block_ready),
      .block_first    (block_first),
      .block_last     (block_last),
      .block_symbol   (block_symbol),
      .block_invalid  (block_invalid),
      .block_release  (block_release),
      .symbol_start   (symbol_start),
      .symbol_end     (symbol_end),
      .symbol_open    (symbol_open),
      .onair_mask     (onair_mask),
      .lane_start     (lane_start),
      .lane_slot_first(lane_slot_first),
      .lane_samples_done(lane_samples_done),
      .lane_busy      (lane_busy),
      .gold_start     (gold_start),
      .gold_mask      (gold_mask),
      .gold_busy      (gold_busy),
      .engine_start   (engine_start),
      .engine_symbol  (engine_symbol),
      .engine_invalid (engine_invalid),
      .engine_done    (engine_done),
      .retire_busy    (retire_busy),
      .scheduler_busy (scheduler_busy),
      .busy           (sequencer_busy)
  );

  // user scheduler
  logic [31:0] finish_mask;
  logic [31:0] stop_mask;
  logic        acquire;
  logic [4:0]  acquire_user;
  logic        release_slot;
  logic [4:0]  release_index;
  logic [4:0]  lane_user;
  logic [5:0]  lane_subcarrier;
  logic [4:0]  view_user;
  logic [5:0]  view_subcarrier;
  logic        view_mod;
  logic        view_dmrs_only;
  logic        view_acquired;
  logic [3:0]  view_slot;
  logic [3:0]  view_unit;
  logic [6:0]  view_repetition;
  logic [2:0]  view_units_code;
  logic [2:0]  view_reps;
  logic [4:0]  view_first;
  logic [3:0]  view_shift;
  logic [4:0]  gold_user;
  logic [15:0] gold_rnti;
  logic        gold_frame_odd;
  logic [1:0]  gold_slot_pair;
  logic [3:0]  gold_unit;
  logic [3:0]  gold_slot;
  logic        gold_mod;

  user_scheduler u_scheduler (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .config_write   (user_write),
      .config_user    (user_index),
      .config_word    (user_word),
      .config_wdata   (request_wdata[28:0]),
      .config_rdata   (user_rdata),
      .refused        (refused_event),
      .gap_period     (gap_period),
      .gap_length     (gap_length),
      .symbol_start   (symbol_start),
      .symbol_end     (symbol_end),
      .symbol_open    (symbol_open),
      .symbol         (block_symbol),
      .slot           (block_slot),
      .frame          (block_frame),
      .onair_mask     (onair_mask),
      .suspended_mask (suspended_mask),
      .finish_mask    (finish_mask),
      .stop_mask      (stop_mask),
      .any_active     (any_active),
      .busy           (scheduler_busy),
      .acquire        (acquire),
      .acquire_user   (acquire_user),
      .release_slot   (release_slot),
      .release_index  (release_index),
      .lane_user      (lane_user),
      .lane_subcarrier(lane_subcarrier),
      .view_user      (view_user),
      .view_subcarrier(view_subcarrier),
      .view_mod       (view_mod),
      .view_dmrs_only (view_dmrs_only),
      .view_acquired  (view_acquired),
      .view_slot      (view_slot),
      .view_unit      (view_unit),
      .view_repetition(view_repetition),
      .view_units_code(view_units_code),
      .view_reps      (view_reps),
      .view_first     (view_first),
      .view_shift     (view_shift),
      .gold_select    (gold_busy),
      .gold_user      (gold_user),
      .gold_rnti      (gold_rnti),
      .gold_frame_odd (gold_frame_odd),
      .gold_slot_pair (gold_slot_pair),
      .gold_unit      (gold_unit),
      .gold_slot      (gold_slot),
      .gold_mod       (gold_mod)
  );

  // rotator lane
  logic        sample_active;
  logic        lane_mem_req;
  logic        lane_mem_we;
  logic [5:0]  lane_mem_addr;
  logic [47:0] lane_mem_din;
  logic [2:0]  lane_mem_fields;
  logic        lane_mem_lock;
  logic        lane_mem_unlock;

  rotator_lane #(
      .BLOCK_LEN(BLOCK_LEN)
  ) u_lane (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .pass_start         (lane_start),
      .pass_half          (block_half),
      .pass_block0        (block_first),
      .pass_slot_first    (lane_slot_first),
      .onair_mask         (onair_mask),
      .busy               (lane_busy),
      .samples_done       (lane_samples_done),
      .span_start         (span_start),
      .sample_active      (sample_active),
      .sample_half        (read_half),
      .sample_index       (read_index),
      .sample_data        (read_data),
      .prefetch_user      (lane_user),
      .prefetch_subcarrier(lane_subcarrier),
      .mem_req            (lane_mem_req),
      .mem_we             (lane_mem_we),
      .mem_addr           (lane_mem_addr),
      .mem_din            (lane_mem_din),
      .mem_fields             (lane_mem_fields),
      .mem_lock           (lane_mem_lock),
      .mem_unlock         (lane_mem_unlock),
      .mem_rdata          (mem_rdata[47:0])
  );

  lane_monitor u_monitor (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .clear        (counters_clear),
      .span_start   (span_start),
      .sample_active(sample_active),
      .lane_cycles  (lane_cycles),
      .lane_samples (lane_samples)
  );

  // gold sequence
  logic [4:0] engine_user;
  logic [1:0] engine_gold;

  gold_sequence u_gold (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .start         (gold_start),
      .user_mask     (gold_mask),
      .symbol        (block_symbol),
      .cell_id       (cell_id),
      .busy          (gold_busy),
      .user          (gold_user),
      .user_rnti     (gold_rnti),
      .user_frame_odd(gold_frame_odd),
      .user_slot_pair(gold_slot_pair),
      .user_unit     (gold_unit),
      .user_slot     (gold_slot),
      .user_mod      (gold_mod),
      .user_repetition(view_repetition),
      .user_units_code(view_units_code),
      .lookup_user   (engine_user),
      .lookup_bits   (engine_gold)
  );

  // loop engine
  logic        engine_busy;
  logic        engine_mem_req;
  logic        engine_mem_we;
  logic [5:0]  engine_mem_addr;
  logic [47:0] engine_mem_din;
  logic [2:0]  engine_mem_fields;
  logic        engine_mem_lock;
  logic        engine_mem_unlock;
  logic        engine_mem_grant;
  logic        engine_mem_rvalid;
  logic        item_valid;
  logic        item_ready;
  logic [22:0] item_i;
  logic [22:0] item_q;
  logic [6:0]  item_index;
  logic        item_invalid;
  logic [1:0]  item_gold;
  logic        item_mod;
  logic [3:0]  item_unit;
  logic [6:0]  item_repetition;
  logic [2:0]  item_reps;
  logic [4:0]  item_first;
  logic        combiner_busy;

  loop_engine u_engine (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .start          (engine_start),
      .symbol         (engine_symbol),
      .invalid        (engine_invalid),
      .onair_mask     (onair_mask),
      .suspended_mask (suspended_mask),
      .kp             (kp),
      .kf             (kf),
      .cell_low       (cell_id[3:0]),
      .busy           (engine_busy),
      .done           (engine_done),
      .user           (engine_user),
      .user_subcarrier(view_subcarrier),
      .user_mod       (view_mod),
      .user_dmrs_only (view_dmrs_only),
      .user_acquired  (view_acquired),
      .user_slot      (view_slot),
      .user_gold      (engine_gold),
      .user_unit      (view_unit),
      .user_repetition(view_repetition),
      .user_reps      (view_reps),
      .user_first     (view_first),
      .acquire        (acquire),
      .acquire_user   (acquire_user),
      .mem_req        (engine_mem_req),
      .mem_we         (engine_mem_we),
      .mem_addr       (engine_mem_addr),
      .mem_din        (engine_mem_din),
      .mem_fields         (engine_mem_fields),
      .mem_lock       (engine_mem_lock),
      .mem_unlock     (engine_mem_unlock),
      .mem_grant      (engine_mem_grant),
      .mem_rvalid     (engine_mem_rvalid),
      .mem_rdata      (mem_rdata[47:0]),
      .item_valid     (item_valid),
      .item_ready     (item_ready),
      .item_i         (item_i),
      .item_q         (item_q),
      .item_index     (item_index),
      .item_invalid   (item_invalid),
      .item_gold      (item_gold),
      .item_mod       (item_mod),
      .item_unit      (item_unit),
      .item_repetition(item_repetition),
      .item_reps      (item_reps),
      .item_first     (item_first),
      .combiner_busy  (combiner_busy)
  );

  // state memory
  logic arbiter_busy;

  state_arbiter u_arbiter (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .test_enable  (scan_en),
      .lane_req     (lane_mem_req),
      .lane_we      (lane_mem_we),
      .lane_addr    (lane_mem_addr),
      .lane_din     (lane_mem_din),
      .lane_fields  (lane_mem_fields),
      .lane_lock    (lane_mem_lock),
      .lane_unlock  (lane_mem_unlock),
      .engine_req   (engine_mem_req),
      .engine_we    (engine_mem_we),
      .engine_addr  (engine_mem_addr),
      .engine_din   (engine_mem_din),
      .engine_fields(engine_mem_fields),
      .engine_lock  (engine_mem_lock),
      .engine_unlock(engine_mem_unlock),
      .engine_grant (engine_mem_grant),
      .engine_rvalid(engine_mem_rvalid),
      .config_req   (config_mem_req),
      .config_we    (config_mem_we),
      .config_addr  (config_mem_addr),
      .config_din   (config_mem_din),
      .config_fields(config_mem_fields),
      .config_grant (config_mem_grant),
      .config_rvalid(config_mem_rvalid),
      .rdata        (mem_rdata),
      .busy         (arbiter_busy)
  );

  // packet queue and combiner
  logic [4:0]  queue_user;
  logic        slot_write;
  logic [4:0]  slot_write_index;
  logic        send_grant;
  logic [4:0]  send_grant_slot;
  logic        send_start;
  logic [4:0]  send_slot;
  logic [21:0] send_header;
  logic        send_done;
  logic        queue_busy;

  assign view_user = engine_busy ? engine_user : queue_user;

  packet_queue u_queue (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .finish_mask     (finish_mask),
      .stop_mask       (stop_mask),
      .hold            (scheduler_busy || gold_busy || engine_busy),
      .user            (queue_user),
      .user_mod        (view_mod),
      .user_units_code (view_units_code),
      .user_reps       (view_reps),
      .user_first      (view_first),
      .user_shift      (view_shift),
      .release_slot    (release_slot),
      .release_index   (release_index),
      .done            (done_event),
      .slot_write      (slot_write),
      .slot_write_index(slot_write_index),
      .drop            (drop_event),
      .grant           (sym_grant_q),
      .request         (sym_req),
      .send_grant      (send_grant),
      .send_grant_slot (send_grant_slot),
      .send_start      (send_start),
      .send_slot       (send_slot),
      .send_header     (send_header),
      .send_done       (send_done),
      .retire_busy     (retire_busy),
      .busy            (queue_busy)
  );

  rep_combiner u_combiner (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .test_enable     (scan_en),
      .item_valid      (item_valid),
      .item_ready      (item_ready),
      .item_i          (item_i),
      .item_q          (item_q),
      .item_index      (item_index),
      .item_invalid    (item_invalid),
      .item_gold       (item_gold),
      .item_mod        (item_mod),
      .item_unit       (item_unit),
      .item_repetition (item_repetition),
      .item_reps       (item_reps),
      .item_first      (item_first),
      .slot_write      (slot_write),
      .slot_write_index(slot_write_index),
      .send_grant      (send_grant),
      .send_grant_slot (send_grant_slot),
      .send_start      (send_start),
      .send_slot       (send_slot),
      .send_header     (send_header),
      .send_done       (send_done),
      .sym_valid       (sym_valid),
      .sym_data        (sym_data),
      .sym_last        (sym_last),
      .busy            (combiner_busy)
  );

  // activity
  logic work_pending;

  assign work_pending = any_active || scheduler_busy || buffer_busy || sequencer_busy || lane_busy || gold_busy ||
                        engine_busy || combiner_busy || queue_busy || arbiter_busy ||
                        refused_event || acquire;
  assign idle = !work_pending;
  assign core_busy = work_pending || smp_valid_q || sym_grant_q;

endmodule
