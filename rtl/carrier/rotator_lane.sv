module rotator_lane #(
    parameter int BLOCK_LEN = 16
) (
    input  logic                         clk,
    input  logic                         rst_n,

    input  logic                         pass_start,
    input  logic                         pass_half,
    input  logic                         pass_block0,
    input  logic                         pass_slot_first,
    input  logic [31:0]                  onair_mask,
    output logic                         busy,
    output logic                         samples_done,
    output logic                         sample_active,
    output logic                         span_start,

    output logic                         sample_half,
    output logic [$clog2(BLOCK_LEN)-1:0] sample_index,
    input  logic [23:0]                  sample_data,

    output logic [4:0]                   prefetch_user,
    input  logic [5:0]                   prefetch_subcarrier,

    output logic                         mem_req,
    output logic                         mem_we,
    output logic [5:0]                   mem_addr,
    output logic [47:0]                  mem_din,
    output logic [2:0]                   mem_fields,
    output logic                         mem_lock,
    output logic                         mem_unlock,
    input  logic [47:0]                  mem_rdata
);

  localparam int IW = $clog2(BLOCK_LEN);
  localparam int EDGE_LEN = 7;

  function automatic logic [4:0] lowest_user(input logic [31:0] mask);
    lowest_user = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (mask[i]) begin
        lowest_user = 5'(i);
      end
    end
  endfunction

  // pass and slot control
  logic            running;
  logic [31:0]     remaining;
  logic            prev_valid;
  logic [4:0]      prev_user;
  logic            cur_valid;
  logic [4:0]      cur_user;
  logic            next_valid;
  logic [4:0]      next_user;
  logic [IW-1:0]   offset;
  logic            half;
  logic            block0;
  logic            slot_first;
  logic            slot_end;
  logic [IW-1:0]   slot_last;
  logic [4:0]      pick_user;
  logic            queued;
  logic [31:0]     queued_mask;
  logic            queued_half;
  logic            queued_block0;
  logic            queued_slot_first;
  logic            fresh;
  logic            take_queued;
  logic [31:0]     pick_mask;

  assign slot_last = cur_valid ? IW'(BLOCK_LEN - 1) : IW'(EDGE_LEN - 1);
  assign slot_end = running && (offset == slot_last);
  // a pass that arrives before the last user's slot ends shares the epilogue as its prologue
  assign take_queued = remaining == '0 && queued;
  assign pick_mask = take_queued ? queued_mask : remaining;
  assign pick_user = lowest_user(pick_mask);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      remaining <= '0;
      prev_valid <= 1'b0;
      prev_user <= '0;
      cur_valid <= 1'b0;
      cur_user <= '0;
      next_valid <= 1'b0;
      next_user <= '0;
      offset <= '0;
      half <= 1'b0;
      block0 <= 1'b0;
      slot_first <= 1'b0;
      samples_done <= 1'b0;
      queued <= 1'b0;
      queued_mask <= '0;
      queued_half <= 1'b0;
      queued_block0 <= 1'b0;
      queued_slot_first <= 1'b0;
      fresh <= 1'b0;
    end else begin
      samples_done <= running && cur_valid && !next_valid && offset == IW'(BLOCK_LEN - 4);
      if (pass_start && running) begin
        queued <= 1'b1;
        queued_mask <= onair_mask;
        queued_half <= pass_half;
        queued_block0 <= pass_block0;
        queued_slot_first <= pass_slot_first;
      end
      if (running && cur_valid && offset == '0) begin
        fresh <= 1'b0;
      end
      if (pass_start && !running) begin
        running <= 1'b1;
        remaining <= onair_mask & ~(32'd1 << lowest_user(onair_mask));
        prev_valid <= 1'b0;
        cur_valid <= 1'b0;
        next_valid <= |onair_mask;
        next_user <= lowest_user(onair_mask);
        offset <= '0;
        half <= pass_half;
        block0 <= pass_block0;
        slot_first <= pass_slot_first;
        fresh <= 1'b1;
      end else if (slot_end) begin
        offset <= '0;
        prev_valid <= cur_valid;
        prev_user <= cur_user;
        cur_valid <= next_valid;
        cur_user <= next_user;
        next_valid <= |pick_mask;
        next_user <= pick_user;
        remaining <= pick_mask & ~(32'd1 << pick_user);
        if (take_queued) begin
          queued <= 1'b0;
          half <= queued_half;
          block0 <= queued_block0;
          slot_first <= queued_slot_first;
          fresh <= 1'b1;
        end
        if (!cur_valid && !next_valid && !take_queued) begin
          running <= 1'b0;
        end
      end else if (running) begin
        offset <= offset + 1'b1;
      end
    end
  end

  assign busy = running;
  assign prefetch_user = next_user;

  // state memory schedule
  logic [23:0] writeback_phase;
  logic [21:0] acc_i;
  logic [21:0] acc_q;

  always_comb begin
    mem_req = 1'b0;
    mem_we = 1'b0;
    mem_addr = '0;
    mem_din = '0;
    mem_fields = '0;
    mem_lock = 1'b0;
    mem_unlock = 1'b0;
    if (running) begin
      unique case (offset)
        IW'(0): begin
          if (prev_valid) begin
            mem_req = 1'b1;
            mem_we = 1'b1;
            mem_addr = {1'b0, prev_user};
            mem_din = {24'd0, writeback_phase};
            mem_fields = 3'b001;
          end
        end
        IW'(1): begin
          if (next_valid) begin
            mem_req = 1'b1;
            mem_addr = {1'b0, next_user};
            mem_lock = 1'b1;
          end
        end
        IW'(2): begin
          if (next_valid) begin
            mem_req = 1'b1;
            mem_addr = {1'b1, next_user};
          end
        end
        IW'(4): begin
          if (prev_valid) begin
            mem_req = 1'b1;
            mem_we = 1'b1;
            mem_addr = {1'b1, prev_user};
            mem_din = {4'd0, acc_q, acc_i};
            mem_fields = 3'b011;
            mem_unlock = 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // next user's start phase
  logic [23:0] next_frequency;
  logic [23:0] phase_base;
  logic [23:0] residual;
  logic [23:0] start_phase;
  logic [21:0] next_integral_i;
  logic [21:0] next_integral_q;
  logic [23:0] nominal;
  logic [23:0] guard_advance;

  assign nominal = {10'(({4'd0, prefetch_subcarrier} << 1) - 10'd47), 14'd0};
  assign guard_advance = (residual << 7) + (residual << 4);

  always_ff @(posedge clk) begin
    if (running && offset == IW'(4)) begin
      next_frequency <= mem_rdata[47:24];
      phase_base <= block0 ? mem_rdata[23:0] + (mem_rdata[47:24] << 4) : mem_rdata[23:0];
      residual <= mem_rdata[47:24] - nominal;
    end
    if (running && offset == IW'(5)) begin
      start_phase <= (block0 && slot_first) ? phase_base + guard_advance : phase_base;
      next_integral_i <= mem_rdata[21:0];
      next_integral_q <= mem_rdata[43:22];
    end
  end

  // phase recurrence
  logic        stream;
  logic [23:0] phase;
  logic [23:0] frequency;
  logic [23:0] phase_next;

  assign phase_next = phase + frequency;

  always_ff @(posedge clk) begin
    if (slot_end && next_valid) begin
      phase <= start_phase;
      frequency <= next_frequency;
    end else if (stream) begin
      phase <= phase_next;
    end
    if (slot_end && cur_valid) begin
      writeback_phase <= phase_next;
    end
  end

  // stage 0 sample read and table lookup
  logic [1:0] quadrant;
  logic [7:0] angle;
  logic [7:0] sine_address;
  logic [7:0] cosine_address;
  logic [10:0] sine_magnitude;
  logic [10:0] cosine_magnitude;

  assign stream = running && cur_valid;
  assign sample_active = stream;
  assign span_start = stream && fresh;
  assign sample_half = half;
  assign sample_index = offset;
  assign quadrant = phase[23:22];
  assign angle = phase[21:14];
  assign sine_address = quadrant[0] ? ~angle : angle;
  assign cosine_address = quadrant[0] ? angle : ~angle;

  nco_sine_rom u_sine_rom (
      .address  (sine_address),
      .magnitude(sine_magnitude)
  );

  nco_sine_rom u_cosine_rom (
      .address  (cosine_address),
      .magnitude(cosine_magnitude)
  );

  // stage 1 sign
  logic        s1_valid;
  logic        s1_first;
  logic [23:0] s1_sample;
  logic [10:0] s1_sine;
  logic [10:0] s1_cosine;
  logic        s1_sine_negative;
  logic        s1_cosine_negative;

  // stage 2 multiply
  logic               s2_valid;
  logic               s2_first;
  logic signed [11:0] s2_xi;
  logic signed [11:0] s2_xq;
  logic signed [11:0] s2_sine;
  logic signed [11:0] s2_cosine;

  // stage 3 sum and round
  logic               s3_valid;
  logic               s3_first;
  logic signed [23:0] s3_ic;
  logic signed [23:0] s3_qs;
  logic signed [23:0] s3_qc;
  logic signed [23:0] s3_is;

  // stage 4 integrate
  logic               s4_valid;
  logic               s4_first;
  logic signed [12:0] s4_mi;
  logic signed [12:0] s4_mq;


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= stream;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_first <= offset == '0;
    s1_sample <= sample_data;
    s1_sine <= sine_magnitude;
    s1_cosine <= cosine_magnitude;
    s1_sine_negative <= quadrant[1];
    s1_cosine_negative <= quadrant[1] ^ quadrant[0];

    s2_first <= s1_first;
    s2_xi <= s1_sample[23:12];
    s2_xq <= s1_sample[11:0];
    s2_sine <= s1_sine_negative ? -$signed({1'b0, s1_sine}) : $signed({1'b0, s1_sine});
    s2_cosine <= s1_cosine_negative ? -$signed({1'b0, s1_cosine}) : $signed({1'b0, s1_cosine});

    s3_first <= s2_first;
    s3_ic <= s2_xi * s2_cosine;
    s3_qs <= s2_xq * s2_sine;
    s3_qc <= s2_xq * s2_cosine;
    s3_is <= s2_xi * s2_sine;

    s4_first <= s3_first;
    s4_mi <= 13'((25'(s3_ic) + 25'(s3_qs) + 25'sd2048) >>> 12);
    s4_mq <= 13'((25'(s3_qc) - 25'(s3_is) + 25'sd2048) >>> 12);
  end

  // integrate and dump
  logic [21:0] base_i;
  logic [21:0] base_q;

  always_comb begin
    base_i = acc_i;
    base_q = acc_q;
    if (s4_first) begin
      base_i = block0 ? '0 : next_integral_i;
      base_q = block0 ? '0 : next_integral_q;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      acc_i <= base_i + 22'(s4_mi);
      acc_q <= base_q + 22'(s4_mq);
    end
  end

endmodule
