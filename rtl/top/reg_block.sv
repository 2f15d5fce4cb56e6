module reg_block (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         bridge_run,
  input  logic         req,
  input  logic         req_we,
  input  logic [15:0]  req_addr,
  input  logic [31:0]  req_wdata,
  input  logic [3:0]   req_wstrb,
  output logic         resp,
  output logic [31:0]  resp_rdata,
  output logic         resp_err,
  output logic [3:0]   cfg_req,
  output logic         cfg_we,
  output logic [9:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_ack,
  input  logic [127:0] cfg_rdata,
  input  logic [3:0]   sts_idle,
  input  logic [3:0]   sts_done,
  input  logic [3:0]   sts_refused,
  input  logic [3:0]   sts_drop,
  input  logic [3:0]   sts_overrun,
  input  logic         fe_drop,
  input  logic         sb_drop,
  input  logic         sb_empty,
  input  logic         demapper_idle,
  input  logic [3:0]   timer_armed,
  input  logic [3:0]   timer_running,
  input  logic [11:0]  timer_symbol,
  input  logic [11:0]  timer_slot,
  input  logic [39:0]  timer_frame,
  input  logic [3:0]   timer_error,
  output logic [3:0]   timer_enable,
  output logic [3:0]   timer_load,
  output logic         timer_load_arm,
  output logic [9:0]   timer_load_frame,
  output logic [2:0]   timer_load_slot,
  output logic [63:0]  gain,
  output logic [31:0]  llr_scale,
  output logic         irq,
  output logic         idle
);

  localparam logic [31:0] ID_VALUE = 32'h4E4C5258;
  localparam logic [15:0] REVISION_VALUE = 16'h0106;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    CFG_ISSUE,
    CFG_WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;
  logic [1:0]  target;
  logic [3:0]  cfg_pending;
  logic [14:0] irq_status;
  logic [14:0] irq_enable;
  logic [15:0] fe_drops;
  logic [15:0] sb_drops;
  logic [31:0] timer_errors;
  logic        overrun_any;
  logic [14:0] irq_events;
  logic [15:0] byte_mask;
  logic        aligned;
  logic        local_write;
  logic [7:0]  local_word;
  logic        local_hit;
  logic [31:0] local_rdata;
  logic        in_partition;
  logic [9:0]  status_word;
  logic        write_ctrl;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        write_fe_drops;
  logic        write_sb_drops;
  logic        write_timer_errors;
  logic [3:0]  write_gain;
  logic [3:0]  write_llr_scale;
  logic [3:0]  write_timer_load;
  logic        access_clk;
  logic        write_clk;
  logic [15:0] revision;

  // release number, held in the tie cells' wiring
  metal_revision #(
    .VALUE(REVISION_VALUE)
  ) u_revision (
    .value(revision)
  );

  // address decode
  assign in_partition = (access_addr[15:14] == 2'b10) && aligned;
  assign local_word = access_addr[9:2];
  assign byte_mask = {{8{access_wstrb[1]}}, {8{access_wstrb[0]}}};
  assign aligned = access_addr[1:0] == 2'b00;
  assign status_word = {(&sts_idle) && sb_empty && demapper_idle, sb_empty, sts_overrun, sts_idle};

  always_comb begin
    local_hit = 1'b0;
    local_rdata = '0;
    if ((access_addr[15:10] == 6'd0) && aligned) begin
      case (local_word)
        8'h00: begin
          local_hit = 1'b1;
          local_rdata = ID_VALUE;
        end
        8'h01: begin
          local_hit = 1'b1;
          local_rdata = {28'd0, timer_enable};
        end
        8'h02: begin
          local_hit = 1'b1;
          local_rdata = {22'd0, status_word};
        end
        8'h03: begin
          local_hit = 1'b1;
          local_rdata = {17'd0, irq_status};
        end
        8'h04: begin
          local_hit = 1'b1;
          local_rdata = {17'd0, irq_enable};
        end
        8'h05: begin
          local_hit = 1'b1;
          local_rdata = {16'd0, fe_drops};
        end
        8'h06: begin
          local_hit = 1'b1;
          local_rdata = {16'd0, sb_drops};
        end
        8'h07: begin
          local_hit = 1'b1;
          local_rdata = timer_errors;
        end
        8'h08: begin
          local_hit = 1'b1;
          local_rdata = {16'd0, revision};
        end
        default: begin
          if (local_word[7:5] == 3'b010) begin
            local_hit = 1'b1;
            case (local_word[1:0])
              2'd0: local_rdata = {16'd0, gain[16 * local_word[4:3] +: 16]};
              2'd1: local_rdata = {24'd0, llr_scale[8 * local_word[4:3] +: 8]};
              2'd2: local_rdata = '0;
              default: local_rdata = {14'd0, timer_running[local_word[4:3]], timer_armed[local_word[4:3]], timer_symbol[3 * local_word[4:3] +: 3], timer_slot[3 * local_word[4:3] +: 3], timer_frame[10 * local_word[4:3] +: 10]};
            endcase
            if (local_word[2]) begin
              local_hit = 1'b0;
              local_rdata = '0;
            end
          end
        end
      endcase
    end
  end

  assign local_write = (state == DECODE) && access_we && local_hit && bridge_run;
  assign write_ctrl = local_write && (local_word == 8'h01);
  assign write_irq_status = local_write && (local_word == 8'h03);
  assign write_irq_enable = local_write && (local_word == 8'h04);
  assign write_fe_drops = local_write && (local_word == 8'h05);
  assign write_sb_drops = local_write && (local_word == 8'h06);
  assign write_timer_errors = local_write && (local_word == 8'h07);

  for (genvar c = 0; c < 4; c++) begin : g_carrier_write
    assign write_gain[c] = local_write && (local_word == 8'h40 + 8'(8 * c));
    assign write_llr_scale[c] = local_write && (local_word == 8'h41 + 8'(8 * c));
    assign write_timer_load[c] = local_write && (local_word == 8'h42 + 8'(8 * c)) && (&access_wstrb);
  end

  // access sequence
  // the gate is open in reset too, since a simulation that starts in reset gives these registers no reset edge
  clock_gate u_access_gate (
    .clk        (core_clk),
    .enable     (req || (state != IDLE) || !core_rst_n),
    .test_enable(scan_en),
    .gclk       (access_clk)
  );

  always_ff @(posedge access_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      access_we <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
      access_wstrb <= '0;
      target <= '0;
      resp_rdata <= '0;
      resp_err <= 1'b0;
      cfg_we <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      if (!bridge_run) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (req) begin
              access_we <= req_we;
              access_addr <= req_addr;
              access_wdata <= req_wdata;
              access_wstrb <= req_wstrb;
              state <= DECODE;
            end
          end
          DECODE: begin
            target <= access_addr[13:12];
            if (in_partition) begin
              state <= CFG_ISSUE;
            end else begin
              resp_rdata <= access_we ? 32'd0 : local_rdata;
              resp_err <= !local_hit;
              state <= RESPOND;
            end
          end
          CFG_ISSUE: begin
            if (!cfg_pending[target]) begin
              cfg_we <= access_we;
              cfg_addr <= access_addr[11:2];
              cfg_wdata <= access_we ? access_wdata : 32'd0;
              state <= CFG_WAIT;
            end
          end
          CFG_WAIT: begin
            if (cfg_ack[target]) begin
              resp_rdata <= access_we ? 32'd0 : cfg_rdata[32 * target +: 32];
              resp_err <= 1'b0;
              state <= RESPOND;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // request and response strobes
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      resp <= 1'b0;
      cfg_req <= '0;
    end else begin
      resp <= bridge_run && (state == RESPOND);
      cfg_req <= '0;
      if (bridge_run && (state == CFG_ISSUE) && !cfg_pending[target]) begin
        cfg_req[target] <= 1'b1;
      end
    end
  end

  // an abandoned access still holds its partition until the late acknowledge
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_pending <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (cfg_req[c]) begin
          cfg_pending[c] <= 1'b1;
        end else if (cfg_ack[c]) begin
          cfg_pending[c] <= 1'b0;
        end
      end
    end
  end

  // register writes, interrupt events and counted errors
  clock_gate u_write_gate (
    .clk        (core_clk),
    .enable     (local_write || (|irq_events) || (|timer_error) || !core_rst_n),
    .test_enable(scan_en),
    .gclk       (write_clk)
  );

  // control registers
  always_ff @(posedge write_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      timer_enable <= '0;
      irq_enable <= '0;
      gain <= {4{16'h1000}};
      llr_scale <= {4{8'h40}};
    end else begin
      if (write_ctrl && access_wstrb[0]) begin
        timer_enable <= access_wdata[3:0];
      end
      if (write_irq_enable) begin
        irq_enable <= (irq_enable & ~byte_mask[14:0]) | (access_wdata[14:0] & byte_mask[14:0]);
      end
      for (int c = 0; c < 4; c++) begin
        if (write_gain[c]) begin
          gain[16 * c +: 16] <= (gain[16 * c +: 16] & ~byte_mask[15:0]) | (access_wdata[15:0] & byte_mask[15:0]);
        end
        if (write_llr_scale[c] && access_wstrb[0]) begin
          llr_scale[8 * c +: 8] <= access_wdata[7:0];
        end
      end
    end
  end

  // timer load
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      timer_load <= '0;
    end else begin
      timer_load <= write_timer_load;
    end
  end

  always_ff @(posedge write_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      timer_load_arm <= 1'b0;
      timer_load_frame <= '0;
      timer_load_slot <= '0;
    end else begin
      if (|write_timer_load) begin
        timer_load_arm <= access_wdata[31];
        timer_load_frame <= access_wdata[9:0];
        timer_load_slot <= access_wdata[12:10];
      end
    end
  end

  // interrupt status, a new event wins over its clear
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overrun_any <= 1'b0;
    end else begin
      overrun_any <= |sts_overrun;
    end
  end

  assign irq_events = {(|sts_overrun) && !overrun_any, sb_drop, fe_drop, sts_drop, sts_refused, sts_done};

  always_ff @(posedge write_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      irq_status <= '0;
    end else if (write_irq_status) begin
      irq_status <= (irq_status & ~(access_wdata[14:0] & byte_mask[14:0])) | irq_events;
    end else begin
      irq_status <= irq_status | irq_events;
    end
  end

  // event counters, an event in the clearing cycle is kept
  always_ff @(posedge write_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fe_drops <= '0;
      sb_drops <= '0;
    end else begin
      if (write_fe_drops) begin
        fe_drops <= 16'(fe_drop);
      end else if (fe_drop && (fe_drops != 16'hffff)) begin
        fe_drops <= fe_drops + 16'd1;
      end
      if (write_sb_drops) begin
        sb_drops <= 16'(sb_drop);
      end else if (sb_drop && (sb_drops != 16'hffff)) begin
        sb_drops <= sb_drops + 16'd1;
      end
    end
  end

  always_ff @(posedge write_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      timer_errors <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (write_timer_errors) begin
          timer_errors[8 * c +: 8] <= 8'(timer_error[c]);
        end else if (timer_error[c] && (timer_errors[8 * c +: 8] != 8'hff)) begin
          timer_errors[8 * c +: 8] <= timer_errors[8 * c +: 8] + 8'd1;
        end
      end
    end
  end

  // block outputs
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      irq <= 1'b0;
      idle <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
      idle <= status_word[9];
    end
  end

endmodule
