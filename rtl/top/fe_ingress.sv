module fe_ingress (
  input  logic        dfe_clk,
  input  logic        dfe_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        fe_valid,
  input  logic [11:0] fe_i,
  input  logic [11:0] fe_q,
  input  logic [1:0]  fe_carrier,
  input  logic        fe_symbol_start,
  output logic        sample_valid,
  output logic [1:0]  sample_carrier,
  output logic        sample_start,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q,
  output logic        drop_event
);

  function automatic logic [4:0] gray_to_bin(input logic [4:0] gray);
    logic [4:0] bin;
    bin[4] = gray[4];
    for (int k = 3; k >= 0; k--) begin
      bin[k] = bin[k + 1] ^ gray[k];
    end
    return bin;
  endfunction

  logic        port_valid;
  logic [26:0] port_word;
  logic [26:0] fifo_words [16];
  logic [4:0]  write_ptr;
  logic [4:0]  write_ptr_next;
  logic [4:0]  write_gray;
  logic        write_hold;
  logic        drop_toggle;
  logic        read_up;
  logic        read_up_dfe;
  logic        core_clear;
  logic        write_open;
  logic        fifo_full;
  logic        write_take;
  logic        write_drop;
  logic [4:0]  read_gray_sync;
  logic [4:0]  read_stage;
  logic [4:0]  read_ptr_dfe;
  logic [4:0]  read_ptr;
  logic [4:0]  read_ptr_next;
  logic [4:0]  read_gray;
  logic        write_hold_core;
  logic        read_open;
  logic [4:0]  write_gray_sync;
  logic [4:0]  write_stage;
  logic        read_take;
  logic        drop_sync;
  logic        drop_stage;
  logic        drop_prev;
  logic [26:0] read_word;
  logic [15:0] word_clk;
  logic        sample_clk;

  // front-end port registers
  always_ff @(posedge dfe_clk or negedge dfe_rst_n) begin
    if (!dfe_rst_n) begin
      port_valid <= 1'b0;
      port_word <= '0;
    end else begin
      port_valid <= fe_valid;
      port_word <= {fe_carrier, fe_symbol_start, fe_i, fe_q};
    end
  end

  // clear handshake with the read side
  bit_sync u_read_up_sync (
    .clk  (dfe_clk),
    .rst_n(1'b1),
    .d    (read_up),
    .q    (read_up_dfe)
  );

  assign core_clear = !read_up_dfe;

  always_ff @(posedge dfe_clk or negedge dfe_rst_n) begin
    if (!dfe_rst_n) begin
      write_hold <= 1'b1;
    end else begin
      write_hold <= core_clear;
    end
  end

  // read pointer into the write domain
  for (genvar b = 0; b < 5; b++) begin : g_read_sync
    bit_sync u_sync (
      .clk  (dfe_clk),
      .rst_n(dfe_rst_n),
      .d    (read_gray[b]),
      .q    (read_gray_sync[b])
    );
  end

  // the stage behind the synchronizers keeps a pointer jump one cycle behind the clear
  always_ff @(posedge dfe_clk or negedge dfe_rst_n) begin
    if (!dfe_rst_n) begin
      read_stage <= '0;
    end else if (core_clear || write_hold) begin
      read_stage <= '0;
    end else begin
      read_stage <= read_gray_sync;
    end
  end

  assign read_ptr_dfe = gray_to_bin(read_stage);

  // write side
  assign write_open = !write_hold && !core_clear;
  assign fifo_full = (write_ptr[4] != read_ptr_dfe[4]) && (write_ptr[3:0] == read_ptr_dfe[3:0]);
  assign write_take = port_valid && write_open && !fifo_full;
  assign write_drop = port_valid && write_open && fifo_full;
  assign write_ptr_next = write_ptr + 5'(write_take);

  always_ff @(posedge dfe_clk or negedge dfe_rst_n) begin
    if (!dfe_rst_n) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (core_clear) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else begin
      write_ptr <= write_ptr_next;
      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  always_ff @(posedge dfe_clk or negedge dfe_rst_n) begin
    if (!dfe_rst_n) begin
      drop_toggle <= 1'b0;
    end else if (write_drop) begin
      drop_toggle <= !drop_toggle;
    end
  end

  // one gate a word, which is its write enable, so that a sample clocks only the word it fills
  for (genvar k = 0; k < 16; k++) begin : g_word
    clock_gate u_gate (
      .clk        (dfe_clk),
      .enable     (write_take && (write_ptr[3:0] == 4'(k))),
      .test_enable(scan_en),
      .gclk       (word_clk[k])
    );

    logic [26:0] word;

    always_ff @(posedge word_clk[k]) begin
      word <= port_word;
    end

    assign fifo_words[k] = word;
  end

  // write-side state into the read domain
  bit_sync u_hold_sync (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    (write_hold),
    .q    (write_hold_core)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_up <= 1'b0;
    end else if (write_hold_core) begin
      read_up <= 1'b1;
    end
  end

  assign read_open = read_up && !write_hold_core;

  for (genvar b = 0; b < 5; b++) begin : g_write_sync
    bit_sync u_sync (
      .clk  (core_clk),
      .rst_n(core_rst_n),
      .d    (write_gray[b]),
      .q    (write_gray_sync[b])
    );
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_stage <= '0;
    end else if (!read_open) begin
      write_stage <= '0;
    end else begin
      write_stage <= write_gray_sync;
    end
  end

  // read side
  assign read_take = read_open && (gray_to_bin(write_stage) != read_ptr);
  assign read_ptr_next = read_ptr + 5'(read_take);
  assign read_word = fifo_words[read_ptr[3:0]];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else if (!read_open) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else begin
      read_ptr <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
    end
  end

  // the gate is open in reset too, since a simulation that starts in reset gives these registers no reset edge
  clock_gate u_sample_gate (
    .clk        (core_clk),
    .enable     (read_take || !core_rst_n),
    .test_enable(scan_en),
    .gclk       (sample_clk)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= read_take;
    end
  end

  always_ff @(posedge sample_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_carrier <= '0;
      sample_start <= 1'b0;
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_carrier <= read_word[26:25];
      sample_start <= read_word[24];
      sample_i <= read_word[23:12];
      sample_q <= read_word[11:0];
    end
  end

  // drop events
  bit_sync u_drop_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (drop_toggle),
    .q    (drop_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_stage <= 1'b0;
      drop_prev <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      drop_stage <= drop_sync;
      drop_prev <= drop_stage;
      drop_event <= read_open && (drop_stage != drop_prev);
    end
  end

endmodule
