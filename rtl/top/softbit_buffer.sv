module softbit_buffer (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        dec_clk,
  input  logic        dec_rst_n,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_first,
  input  logic        word_last,
  output logic        room,
  output logic        empty,
  output logic        drop_event,
  output logic        dec_valid,
  output logic [31:0] dec_data,
  output logic        dec_last,
  input  logic        dec_ready
);

  function automatic logic [10:0] gray_to_bin(input logic [10:0] gray);
    logic [10:0] bin;
    bin[10] = gray[10];
    for (int k = 9; k >= 0; k--) begin
      bin[k] = bin[k + 1] ^ gray[k];
    end
    return bin;
  endfunction

  // write side
  logic        write_up;
  logic        linked;
  logic        link_sync;
  logic        down_sync;
  logic        link_ok;
  logic        link_lost;
  logic [10:0] commit_ptr;
  logic [10:0] write_ptr;
  logic [10:0] commit_sent;
  logic        packet_active;
  logic        packet_drop;
  logic [10:0] free_words;
  logic [5:0]  packet_words;
  logic        packet_fits;
  logic        write_word;
  logic [9:0]  write_addr;
  logic [1:0]  port_a_write;
  logic [8:0]  port_a_addr;
  logic [31:0] port_a_data;
  logic [1:0]  port_a_clk;
  logic        commit_busy;
  logic        commit_send;
  logic [10:0] read_gray_sync;
  logic [10:0] read_stage;
  logic [10:0] read_seen;

  // read side
  logic        up_sync;
  logic        read_link;
  logic        read_down;
  logic        clear_pending;
  logic        clear_now;
  logic        commit_open;
  logic        commit_update;
  logic [10:0] commit_value;
  logic [10:0] read_ptr;
  logic [10:0] read_ptr_next;
  logic [10:0] write_limit;
  logic [10:0] read_gray;
  logic [5:0]  fetch_index;
  logic [5:0]  packet_length;
  logic        length_known;
  logic        at_boundary;
  logic        fetch_allowed;
  logic [2:0]  credits_used;
  logic        fetch;
  logic        fetch_first;
  logic        fetch_last;
  logic [1:0]  port_b_read;
  logic [1:0]  port_b_clk;
  logic [31:0] port_b_data [2];
  logic [31:0] port_a_unused [2];
  logic        read_valid;
  logic        read_sel;
  logic        read_first;
  logic        read_last;
  logic        capture_valid;
  logic        capture_sel;
  logic        capture_first;
  logic        capture_last;
  logic [31:0] capture_data [2];
  logic [31:0] capture_word;
  logic [2:0]  stage_count;
  logic [3:0]  stage_valid;
  logic [127:0] stage_data;
  logic [3:0]  stage_last;
  logic [3:0]  stage_valid_next;
  logic [31:0] stage_data_next [4];
  logic [3:0]  stage_last_next;
  logic        stage_pop;
  logic [2:0]  stage_level;
  logic        write_clk;
  logic [1:0]  capture_clk;
  logic        stage_clk;

  // link handshake, write side
  bit_sync u_link_sync (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    (read_link),
    .q    (link_sync)
  );

  bit_sync u_down_sync (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    (read_down),
    .q    (down_sync)
  );

  assign link_ok = linked && link_sync;
  assign link_lost = linked && !link_sync;

  // after any clear the write side stays down until the read side has cleared too
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_up <= 1'b0;
      linked <= 1'b0;
    end else begin
      if (!write_up && down_sync && !link_sync) begin
        write_up <= 1'b1;
      end else if (link_lost) begin
        write_up <= 1'b0;
      end
      linked <= write_up && link_sync;
    end
  end

  // read pointer from the read side
  for (genvar b = 0; b < 11; b++) begin : g_read_sync
    bit_sync u_sync (
      .clk  (core_clk),
      .rst_n(core_rst_n),
      .d    (read_gray[b]),
      .q    (read_gray_sync[b])
    );
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_stage <= '0;
    end else if (!link_ok) begin
      read_stage <= '0;
    end else begin
      read_stage <= read_gray_sync;
    end
  end

  assign read_seen = gray_to_bin(read_stage);

  // whole packets only, checked at the header
  assign free_words = 11'd1024 - (commit_ptr - read_seen);
  assign packet_words = word_data[12] ? 6'd49 : 6'd25;
  assign packet_fits = free_words >= 11'(packet_words);
  assign write_word = link_ok && word_valid && (word_first ? packet_fits : packet_active);
  assign write_addr = word_first ? commit_ptr[9:0] : write_ptr[9:0];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      commit_ptr <= '0;
      write_ptr <= '0;
      packet_active <= 1'b0;
      packet_drop <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      drop_event <= 1'b0;
      if (!link_ok) begin
        commit_ptr <= '0;
        write_ptr <= '0;
        packet_active <= 1'b0;
        if (packet_active || (word_valid && word_first)) begin
          drop_event <= 1'b1;
          packet_drop <= !(word_valid && word_last);
        end else if (word_valid && word_last) begin
          packet_drop <= 1'b0;
        end
      end else if (word_valid && word_first) begin
        packet_active <= packet_fits;
        packet_drop <= !packet_fits;
        drop_event <= !packet_fits;
        write_ptr <= commit_ptr + 11'd1;
      end else if (word_valid && packet_active) begin
        write_ptr <= write_ptr + 11'd1;
        if (word_last) begin
          commit_ptr <= write_ptr + 11'd1;
          packet_active <= 1'b0;
        end
      end else if (word_valid && word_last) begin
        packet_drop <= 1'b0;
      end
    end
  end

  assign room = link_ok && !packet_active && !packet_drop && (free_words >= 11'd49);
  assign empty = (commit_ptr == read_seen) && !packet_active;

  // port a registers
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_a_write <= '0;
    end else begin
      port_a_write <= {write_word && write_addr[9], write_word && !write_addr[9]};
    end
  end

  clock_gate u_write_gate (
    .clk        (core_clk),
    .enable     (word_valid),
    .test_enable(scan_en),
    .gclk       (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (write_word) begin
      port_a_addr <= write_addr[8:0];
      port_a_data <= word_data;
    end
  end

  // committed pointer to the read side at packet ends
  assign commit_send = link_ok && !commit_busy && (commit_ptr != commit_sent);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      commit_sent <= '0;
    end else if (!link_ok) begin
      commit_sent <= '0;
    end else if (commit_send) begin
      commit_sent <= commit_ptr;
    end
  end

  value_handshake #(
    .WIDTH(11)
  ) u_commit (
    .source_clk  (core_clk),
    .source_rst_n(core_rst_n),
    .source_clear(!linked),
    .send        (commit_send),
    .send_value  (commit_ptr),
    .busy        (commit_busy),
    .dest_clk    (dec_clk),
    .dest_rst_n  (dec_rst_n),
    .dest_open   (commit_open),
    .dest_update (commit_update),
    .dest_value  (commit_value)
  );

  // link handshake, read side
  bit_sync u_up_sync (
    .clk  (dec_clk),
    .rst_n(1'b1),
    .d    (write_up),
    .q    (up_sync)
  );

  assign at_boundary = fetch_index == 6'd0;
  assign clear_now = clear_pending && at_boundary;
  assign commit_open = read_link && up_sync && !clear_pending;

  // a write-side clear waits for the packet being read to end
  always_ff @(posedge dec_clk or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      read_link <= 1'b0;
      read_down <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      if (!up_sync) begin
        clear_pending <= 1'b1;
      end else if (clear_now) begin
        clear_pending <= 1'b0;
      end
      if (clear_now) begin
        read_link <= 1'b0;
        read_down <= 1'b1;
      end else if (up_sync && read_down && !clear_pending) begin
        read_link <= 1'b1;
        read_down <= 1'b0;
      end
    end
  end

  // fetch from the SRAMs
  assign fetch_allowed = !(at_boundary && (clear_pending || !read_link));
  assign credits_used = stage_count + 3'(read_valid) + 3'(capture_valid);
  assign fetch = fetch_allowed && (read_ptr != write_limit) && (credits_used < 3'd4);
  assign fetch_first = at_boundary;
  assign fetch_last = length_known && (fetch_index == packet_length - 6'd1);
  assign read_ptr_next = read_ptr + 11'(fetch);
  assign port_b_read = {fetch && read_ptr[9], fetch && !read_ptr[9]};

  always_ff @(posedge dec_clk or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      read_ptr <= '0;
      read_gray <= '0;
      write_limit <= '0;
    end else if (clear_now) begin
      read_ptr <= '0;
      read_gray <= '0;
      write_limit <= '0;
    end else begin
      read_ptr <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
      if (commit_update) begin
        write_limit <= commit_value;
      end
    end
  end

  always_ff @(posedge dec_clk or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      fetch_index <= '0;
      packet_length <= 6'd25;
      length_known <= 1'b0;
    end else begin
      if (fetch) begin
        fetch_index <= fetch_last ? 6'd0 : fetch_index + 6'd1;
      end
      if (fetch && fetch_first) begin
        length_known <= 1'b0;
      end else if (capture_valid && capture_first) begin
        length_known <= 1'b1;
        packet_length <= capture_word[12] ? 6'd49 : 6'd25;
      end
    end
  end

  // registered reads beside the SRAMs
  always_ff @(posedge dec_clk or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      read_valid <= 1'b0;
      read_sel <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      capture_valid <= 1'b0;
      capture_sel <= 1'b0;
      capture_first <= 1'b0;
      capture_last <= 1'b0;
    end else begin
      read_valid <= fetch;
      read_sel <= read_ptr[9];
      read_first <= fetch_first;
      read_last <= fetch_last;
      capture_valid <= read_valid;
      capture_sel <= read_sel;
      capture_first <= read_first;
      capture_last <= read_last;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_capture
    clock_gate u_gate (
      .clk        (dec_clk),
      .enable     (read_valid && (read_sel == 1'(k))),
      .test_enable(scan_en),
      .gclk       (capture_clk[k])
    );

    logic [31:0] data;

    always_ff @(posedge capture_clk[k]) begin
      data <= port_b_data[k];
    end

    assign capture_data[k] = data;
  end

  assign capture_word = capture_sel ? capture_data[1] : capture_data[0];

  // output stage, dec_ready reaches nothing else
  assign stage_pop = stage_valid[0] && dec_ready;
  assign stage_level = stage_count - 3'(stage_pop);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (stage_pop) begin
        stage_valid_next[i] = (i < 3) ? stage_valid[(i + 1) % 4] : 1'b0;
        stage_data_next[i] = stage_data[32 * ((i + 1) % 4) +: 32];
        stage_last_next[i] = stage_last[(i + 1) % 4];
      end else begin
        stage_valid_next[i] = stage_valid[i];
        stage_data_next[i] = stage_data[32 * i +: 32];
        stage_last_next[i] = stage_last[i];
      end
      if (capture_valid && (stage_level == 3'(i))) begin
        stage_valid_next[i] = 1'b1;
        stage_data_next[i] = capture_word;
        stage_last_next[i] = capture_last;
      end
    end
  end

  // the stage moves only on a pop or a fill, and a pop needs a word at its head
  // the gate is open in reset too, since a simulation that starts in reset gives these registers no reset edge
  clock_gate u_stage_gate (
    .clk        (dec_clk),
    .enable     (capture_valid || stage_valid[0] || !dec_rst_n),
    .test_enable(scan_en),
    .gclk       (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      stage_count <= '0;
      stage_valid <= '0;
      stage_last <= '0;
      stage_data <= '0;
    end else begin
      stage_count <= stage_level + 3'(capture_valid);
      stage_valid <= stage_valid_next;
      stage_last <= stage_last_next;
      for (int i = 0; i < 4; i++) begin
        stage_data[32 * i +: 32] <= stage_data_next[i];
      end
    end
  end

  assign dec_valid = stage_valid[0];
  assign dec_data = stage_data[31:0];
  assign dec_last = stage_last[0];

  // SRAMs and their port clocks
  for (genvar k = 0; k < 2; k++) begin : g_sram
    clock_gate u_gate_a (
      .clk        (core_clk),
      .enable     (port_a_write[k]),
      .test_enable(scan_en),
      .gclk       (port_a_clk[k])
    );

    clock_gate u_gate_b (
      .clk        (dec_clk),
      .enable     (port_b_read[k]),
      .test_enable(scan_en),
      .gclk       (port_b_clk[k])
    );

    sram_2p_512x32 u_sram (
      .a_clk (port_a_clk[k]),
      .a_men (port_a_write[k]),
      .a_wen (port_a_write[k]),
      .a_ren (1'b0),
      .a_addr(port_a_addr),
      .a_din (port_a_data),
      .a_bm  ({32{1'b1}}),
      .a_dout(port_a_unused[k]),
      .b_clk (port_b_clk[k]),
      .b_men (port_b_read[k]),
      .b_wen (1'b0),
      .b_ren (port_b_read[k]),
      .b_addr(read_ptr[8:0]),
      .b_din ('0),
      .b_bm  ('0),
      .b_dout(port_b_data[k])
    );
  end

endmodule
