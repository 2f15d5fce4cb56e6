module nolana_ulrx (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        dfe_clk,
  input  logic        dec_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,
  input  logic        dfe_rst_n,
  input  logic        dec_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out,
  input  logic        fe_valid,
  input  logic [11:0] fe_i,
  input  logic [11:0] fe_q,
  input  logic [1:0]  fe_carrier,
  input  logic        fe_symbol_start,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,
  output logic        idle,
  output logic        dec_valid,
  output logic [31:0] dec_data,
  output logic        dec_last,
  input  logic        dec_ready
);

  // clock roots
  logic core_clk_root;
  logic axi_clk_root;
  logic dfe_clk_root;
  logic dec_clk_root;

  clock_mux u_core_clk_mux (
    .clk0   (core_clk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(core_clk_root)
  );

  clock_mux u_axi_clk_mux (
    .clk0   (axi_clk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(axi_clk_root)
  );

  clock_mux u_dfe_clk_mux (
    .clk0   (dfe_clk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(dfe_clk_root)
  );

  clock_mux u_dec_clk_mux (
    .clk0   (dec_clk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(dec_clk_root)
  );

  // domain resets
  // core_rst_n and axi_rst_n must stay low for 3 axi_clk cycles, dfe_rst_n for 3 dfe_clk cycles and
  // dec_rst_n for 3 dec_clk cycles, so that the far side of every crossing sees them
  logic core_reset_n;
  logic axi_reset_n;
  logic dfe_reset_n;
  logic dec_reset_n;

  reset_sync u_core_rst_sync (
    .clk      (core_clk_root),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  reset_sync u_axi_rst_sync (
    .clk      (axi_clk_root),
    .rst_n_in (axi_rst_n),
    .test_mode(test_mode),
    .rst_n_out(axi_reset_n)
  );

  reset_sync u_dfe_rst_sync (
    .clk      (dfe_clk_root),
    .rst_n_in (dfe_rst_n),
    .test_mode(test_mode),
    .rst_n_out(dfe_reset_n)
  );

  reset_sync u_dec_rst_sync (
    .clk      (dec_clk_root),
    .rst_n_in (dec_rst_n),
    .test_mode(test_mode),
    .rst_n_out(dec_reset_n)
  );

  // front end
  logic        ingress_valid;
  logic [1:0]  ingress_carrier;
  logic        ingress_start;
  logic [11:0] ingress_i;
  logic [11:0] ingress_q;
  logic        fe_drop;

  fe_ingress u_fe_ingress (
    .dfe_clk        (dfe_clk_root),
    .dfe_rst_n      (dfe_reset_n),
    .core_clk       (core_clk_root),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .fe_valid       (fe_valid),
    .fe_i           (fe_i),
    .fe_q           (fe_q),
    .fe_carrier     (fe_carrier),
    .fe_symbol_start(fe_symbol_start),
    .sample_valid   (ingress_valid),
    .sample_carrier (ingress_carrier),
    .sample_start   (ingress_start),
    .sample_i       (ingress_i),
    .sample_q       (ingress_q),
    .drop_event     (fe_drop)
  );

  logic        gain_valid;
  logic [1:0]  gain_carrier;
  logic        gain_start;
  logic [11:0] gain_i;
  logic [11:0] gain_q;
  logic [63:0] gain;

  carrier_gain u_carrier_gain (
    .core_clk   (core_clk_root),
    .core_rst_n (core_reset_n),
    .scan_en    (scan_en),
    .in_valid   (ingress_valid),
    .in_carrier (ingress_carrier),
    .in_start   (ingress_start),
    .in_i       (ingress_i),
    .in_q       (ingress_q),
    .gain       (gain),
    .out_valid  (gain_valid),
    .out_carrier(gain_carrier),
    .out_start  (gain_start),
    .out_i      (gain_i),
    .out_q      (gain_q)
  );

  // registers
  logic        bridge_axi_run;
  logic        bridge_axi_open;
  logic        bridge_core_run;
  logic        axi_req;
  logic        axi_req_we;
  logic [15:0] axi_req_addr;
  logic [31:0] axi_req_wdata;
  logic [3:0]  axi_req_wstrb;
  logic        axi_resp;
  logic [31:0] axi_resp_rdata;
  logic        axi_resp_err;
  logic        core_req;
  logic        core_we;
  logic [15:0] core_addr;
  logic [31:0] core_wdata;
  logic [3:0]  core_wstrb;
  logic        core_resp;
  logic [31:0] core_rdata;
  logic        core_err;

  axi_slave u_axi_slave (
    .axi_clk      (axi_clk_root),
    .axi_rst_n    (axi_reset_n),
    .scan_en      (scan_en),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .bridge_run   (bridge_axi_run),
    .bridge_open  (bridge_axi_open),
    .req          (axi_req),
    .req_we       (axi_req_we),
    .req_addr     (axi_req_addr),
    .req_wdata    (axi_req_wdata),
    .req_wstrb    (axi_req_wstrb),
    .resp         (axi_resp),
    .resp_rdata   (axi_resp_rdata),
    .resp_err     (axi_resp_err)
  );

  axi_bridge u_axi_bridge (
    .axi_clk       (axi_clk_root),
    .axi_rst_n     (axi_reset_n),
    .core_clk      (core_clk_root),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .axi_req       (axi_req),
    .axi_req_we    (axi_req_we),
    .axi_req_addr  (axi_req_addr),
    .axi_req_wdata (axi_req_wdata),
    .axi_req_wstrb (axi_req_wstrb),
    .axi_resp      (axi_resp),
    .axi_resp_rdata(axi_resp_rdata),
    .axi_resp_err  (axi_resp_err),
    .axi_run       (bridge_axi_run),
    .axi_open      (bridge_axi_open),
    .core_req      (core_req),
    .core_we       (core_we),
    .core_addr     (core_addr),
    .core_wdata    (core_wdata),
    .core_wstrb    (core_wstrb),
    .core_resp     (core_resp),
    .core_rdata    (core_rdata),
    .core_err      (core_err),
    .core_run      (bridge_core_run)
  );

  logic [3:0]   cfg_req;
  logic         cfg_we;
  logic [9:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   port_cfg_ack;
  logic [3:0]   port_sym_req;
  logic [3:0]   port_sym_valid;
  // every carrier's word is written on the clock of its own gate
  /* verilator lint_off MULTIDRIVEN */
  logic [127:0] port_cfg_rdata;
  logic [127:0] port_sym_data;
  /* verilator lint_on MULTIDRIVEN */
  logic [3:0]   port_sym_last;
  logic [3:0]   port_sts_idle;
  logic [3:0]   port_sts_done;
  logic [3:0]   port_sts_refused;
  logic [3:0]   port_sts_drop;
  logic [3:0]   port_sts_overrun;
  logic [3:0]   timer_enable;
  logic [3:0]   timer_load;
  logic         timer_load_arm;
  logic [9:0]   timer_load_frame;
  logic [2:0]   timer_load_slot;
  logic [3:0]   timer_armed;
  logic [3:0]   timer_running;
  logic [11:0]  timer_symbol;
  logic [11:0]  timer_slot;
  logic [39:0]  timer_frame;
  logic [3:0]   timer_error;
  logic [31:0]  llr_scale;
  logic         sb_drop;
  logic         sb_empty;
  logic         sb_room;
  logic         demapper_idle;

  reg_block u_reg_block (
    .core_clk        (core_clk_root),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .bridge_run      (bridge_core_run),
    .req             (core_req),
    .req_we          (core_we),
    .req_addr        (core_addr),
    .req_wdata       (core_wdata),
    .req_wstrb       (core_wstrb),
    .resp            (core_resp),
    .resp_rdata      (core_rdata),
    .resp_err        (core_err),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (port_cfg_ack),
    .cfg_rdata       (port_cfg_rdata),
    .sts_idle        (port_sts_idle),
    .sts_done        (port_sts_done),
    .sts_refused     (port_sts_refused),
    .sts_drop        (port_sts_drop),
    .sts_overrun     (port_sts_overrun),
    .fe_drop         (fe_drop),
    .sb_drop         (sb_drop),
    .sb_empty        (sb_empty),
    .demapper_idle   (demapper_idle),
    .timer_armed     (timer_armed),
    .timer_running   (timer_running),
    .timer_symbol    (timer_symbol),
    .timer_slot      (timer_slot),
    .timer_frame     (timer_frame),
    .timer_error     (timer_error),
    .timer_enable    (timer_enable),
    .timer_load      (timer_load),
    .timer_load_arm  (timer_load_arm),
    .timer_load_frame(timer_load_frame),
    .timer_load_slot (timer_load_slot),
    .gain            (gain),
    .llr_scale       (llr_scale),
    .irq             (irq),
    .idle            (idle)
  );

  // symbol arbitration
  logic [3:0] sym_grant;
  logic [1:0] sym_current;
  logic       sym_header;

  sym_arbiter u_sym_arbiter (
    .core_clk     (core_clk_root),
    .core_rst_n   (core_reset_n),
    .sym_req      (port_sym_req),
    .sym_valid    (port_sym_valid),
    .sym_last     (port_sym_last),
    .room         (sb_room),
    .demapper_idle(demapper_idle),
    .sym_grant    (sym_grant),
    .current      (sym_current),
    .header_next  (sym_header)
  );

  // partitions, one per carrier tag
  logic        smp_valid [4];
  logic [11:0] smp_i [4];
  logic [11:0] smp_q [4];
  logic [8:0]  smp_index [4];
  logic [2:0]  smp_symbol [4];
  logic [2:0]  smp_slot [4];
  logic [9:0]  smp_frame [4];
  logic        smp_invalid [4];
  logic        cfg_ack [4];
  logic [31:0] cfg_rdata [4];
  logic        sym_req [4];
  logic        sym_valid [4];
  logic [31:0] sym_data [4];
  logic        sym_last [4];
  logic        sts_idle [4];
  logic        sts_done [4];
  logic        sts_refused [4];
  logic        sts_drop [4];
  logic        sts_overrun [4];
  logic [5:0]  chain [5];

  for (genvar c = 0; c < 4; c++) begin : g_carrier
    symbol_timer u_symbol_timer (
      .core_clk       (core_clk_root),
      .core_rst_n     (core_reset_n),
      .scan_en        (scan_en),
      .enable         (timer_enable[c]),
      .load           (timer_load[c]),
      .load_arm       (timer_load_arm),
      .load_frame     (timer_load_frame),
      .load_slot      (timer_load_slot),
      .sample_valid   (gain_valid && (gain_carrier == 2'(c))),
      .sample_start   (gain_start),
      .sample_i       (gain_i),
      .sample_q       (gain_q),
      .smp_valid      (smp_valid[c]),
      .smp_i          (smp_i[c]),
      .smp_q          (smp_q[c]),
      .smp_index      (smp_index[c]),
      .smp_symbol     (smp_symbol[c]),
      .smp_slot       (smp_slot[c]),
      .smp_frame      (smp_frame[c]),
      .smp_invalid    (smp_invalid[c]),
      .armed          (timer_armed[c]),
      .running        (timer_running[c]),
      .position_symbol(timer_symbol[3 * c +: 3]),
      .position_slot  (timer_slot[3 * c +: 3]),
      .position_frame (timer_frame[10 * c +: 10]),
      .strobe_error   (timer_error[c])
    );

    // partition outputs registered on this side of the boundary too
    always_ff @(posedge core_clk_root or negedge core_reset_n) begin
      if (!core_reset_n) begin
        port_cfg_ack[c] <= 1'b0;
        port_sym_req[c] <= 1'b0;
        port_sym_valid[c] <= 1'b0;
        port_sym_last[c] <= 1'b0;
        port_sts_idle[c] <= 1'b0;
        port_sts_done[c] <= 1'b0;
        port_sts_refused[c] <= 1'b0;
        port_sts_drop[c] <= 1'b0;
        port_sts_overrun[c] <= 1'b0;
      end else begin
        port_cfg_ack[c] <= cfg_ack[c];
        port_sym_req[c] <= sym_req[c];
        port_sym_valid[c] <= sym_valid[c];
        port_sym_last[c] <= sym_last[c];
        port_sts_idle[c] <= sts_idle[c];
        port_sts_done[c] <= sts_done[c];
        port_sts_refused[c] <= sts_refused[c];
        port_sts_drop[c] <= sts_drop[c];
        port_sts_overrun[c] <= sts_overrun[c];
      end
    end

    // the data words are taken only with their acknowledge or valid, which is all that reads them
    // the gates are open in reset too, since a simulation that starts in reset gives these registers no reset edge
    logic cfg_rdata_clk;
    logic sym_data_clk;

    clock_gate u_cfg_rdata_gate (
      .clk        (core_clk_root),
      .enable     (cfg_ack[c] || !core_reset_n),
      .test_enable(scan_en),
      .gclk       (cfg_rdata_clk)
    );

    clock_gate u_sym_data_gate (
      .clk        (core_clk_root),
      .enable     (sym_valid[c] || !core_reset_n),
      .test_enable(scan_en),
      .gclk       (sym_data_clk)
    );

    always_ff @(posedge cfg_rdata_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        port_cfg_rdata[32 * c +: 32] <= '0;
      end else begin
        port_cfg_rdata[32 * c +: 32] <= cfg_rdata[c];
      end
    end

    always_ff @(posedge sym_data_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        port_sym_data[32 * c +: 32] <= '0;
      end else begin
        port_sym_data[32 * c +: 32] <= sym_data[c];
      end
    end
  end

  // scan chain order follows the placement, upper left, upper right, lower right, lower left
  assign chain[0] = scan_in;

  carrier_rx u_carrier0 (
    .core_clk   (core_clk_root),
    .core_rst_n (core_reset_n),
    .scan_en    (scan_en),
    .scan_in    (chain[0]),
    .scan_out   (chain[1]),
    .smp_valid  (smp_valid[0]),
    .smp_i      (smp_i[0]),
    .smp_q      (smp_q[0]),
    .smp_index  (smp_index[0]),
    .smp_symbol (smp_symbol[0]),
    .smp_slot   (smp_slot[0]),
    .smp_frame  (smp_frame[0]),
    .smp_invalid(smp_invalid[0]),
    .cfg_req    (cfg_req[0]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[0]),
    .cfg_rdata  (cfg_rdata[0]),
    .sym_req    (sym_req[0]),
    .sym_grant  (sym_grant[0]),
    .sym_valid  (sym_valid[0]),
    .sym_data   (sym_data[0]),
    .sym_last   (sym_last[0]),
    .sts_idle   (sts_idle[0]),
    .sts_done   (sts_done[0]),
    .sts_refused(sts_refused[0]),
    .sts_drop   (sts_drop[0]),
    .sts_overrun(sts_overrun[0])
  );

  carrier_rx u_carrier1 (
    .core_clk   (core_clk_root),
    .core_rst_n (core_reset_n),
    .scan_en    (scan_en),
    .scan_in    (chain[1]),
    .scan_out   (chain[2]),
    .smp_valid  (smp_valid[1]),
    .smp_i      (smp_i[1]),
    .smp_q      (smp_q[1]),
    .smp_index  (smp_index[1]),
    .smp_symbol (smp_symbol[1]),
    .smp_slot   (smp_slot[1]),
    .smp_frame  (smp_frame[1]),
    .smp_invalid(smp_invalid[1]),
    .cfg_req    (cfg_req[1]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[1]),
    .cfg_rdata  (cfg_rdata[1]),
    .sym_req    (sym_req[1]),
    .sym_grant  (sym_grant[1]),
    .sym_valid  (sym_valid[1]),
    .sym_data   (sym_data[1]),
    .sym_last   (sym_last[1]),
    .sts_idle   (sts_idle[1]),
    .sts_done   (sts_done[1]),
    .sts_refused(sts_refused[1]),
    .sts_drop   (sts_drop[1]),
    .sts_overrun(sts_overrun[1])
  );

  carrier_rx u_carrier3 (
    .core_clk   (core_clk_root),
    .core_rst_n (core_reset_n),
    .scan_en    (scan_en),
    .scan_in    (chain[2]),
    .scan_out   (chain[3]),
    .smp_valid  (smp_valid[3]),
    .smp_i      (smp_i[3]),
    .smp_q      (smp_q[3]),
    .smp_index  (smp_index[3]),
    .smp_symbol (smp_symbol[3]),
    .smp_slot   (smp_slot[3]),
    .smp_frame  (smp_frame[3]),
    .smp_invalid(smp_invalid[3]),
    .cfg_req    (cfg_req[3]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[3]),
    .cfg_rdata  (cfg_rdata[3]),
    .sym_req    (sym_req[3]),
    .sym_grant  (sym_grant[3]),
    .sym_valid  (sym_valid[3]),
    .sym_data   (sym_data[3]),
    .sym_last   (sym_last[3]),
    .sts_idle   (sts_idle[3]),
    .sts_done   (sts_done[3]),
    .sts_refused(sts_refused[3]),
    .sts_drop   (sts_drop[3]),
    .sts_overrun(sts_overrun[3])
  );

  carrier_rx u_carrier2 (
    .core_clk   (core_clk_root),
    .core_rst_n (core_reset_n),
    .scan_en    (scan_en),
    .scan_in    (chain[3]),
    .scan_out   (chain[4]),
    .smp_valid  (smp_valid[2]),
    .smp_i      (smp_i[2]),
    .smp_q      (smp_q[2]),
    .smp_index  (smp_index[2]),
    .smp_symbol (smp_symbol[2]),
    .smp_slot   (smp_slot[2]),
    .smp_frame  (smp_frame[2]),
    .smp_invalid(smp_invalid[2]),
    .cfg_req    (cfg_req[2]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[2]),
    .cfg_rdata  (cfg_rdata[2]),
    .sym_req    (sym_req[2]),
    .sym_grant  (sym_grant[2]),
    .sym_valid  (sym_valid[2]),
    .sym_data   (sym_data[2]),
    .sym_last   (sym_last[2]),
    .sts_idle   (sts_idle[2]),
    .sts_done   (sts_done[2]),
    .sts_refused(sts_refused[2]),
    .sts_drop   (sts_drop[2]),
    .sts_overrun(sts_overrun[2])
  );

  assign scan_out = chain[4];

  // demapper and soft-bit buffer
  logic        demap_valid;
  logic [31:0] demap_data;
  logic        demap_first;
  logic        demap_last;

  soft_demapper u_soft_demapper (
    .core_clk  (core_clk_root),
    .core_rst_n(core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (port_sym_valid[sym_current]),
    .in_header (sym_header),
    .in_data   (port_sym_data[32 * sym_current +: 32]),
    .in_last   (port_sym_last[sym_current]),
    .in_carrier(sym_current),
    .llr_scale (llr_scale),
    .out_valid (demap_valid),
    .out_data  (demap_data),
    .out_first (demap_first),
    .out_last  (demap_last),
    .idle      (demapper_idle)
  );

  softbit_buffer u_softbit_buffer (
    .core_clk  (core_clk_root),
    .core_rst_n(core_reset_n),
    .dec_clk   (dec_clk_root),
    .dec_rst_n (dec_reset_n),
    .scan_en   (scan_en),
    .word_valid(demap_valid),
    .word_data (demap_data),
    .word_first(demap_first),
    .word_last (demap_last),
    .room      (sb_room),
    .empty     (sb_empty),
    .drop_event(sb_drop),
    .dec_valid (dec_valid),
    .dec_data  (dec_data),
    .dec_last  (dec_last),
    .dec_ready (dec_ready)
  );

endmodule
