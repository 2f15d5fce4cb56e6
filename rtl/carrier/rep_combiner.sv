module rep_combiner (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic        item_valid,
    output logic        item_ready,
    input  logic [22:0] item_i,
    input  logic [22:0] item_q,
    input  logic [6:0]  item_index,
    input  logic        item_invalid,
    input  logic [1:0]  item_gold,
    input  logic        item_mod,
    input  logic [3:0]  item_unit,
    input  logic [6:0]  item_repetition,
    input  logic [2:0]  item_reps,
    input  logic [4:0]  item_first,
    output logic        slot_write,
    output logic [4:0]  slot_write_index,

    input  logic        send_grant,
    input  logic [4:0]  send_grant_slot,
    input  logic        send_start,
    input  logic [4:0]  send_slot,
    input  logic [21:0] send_header,
    output logic        send_done,
    output logic        sym_valid,
    output logic [31:0] sym_data,
    output logic        sym_last,

    output logic        busy
);

  function automatic logic [16:0] scale(input logic [22:0] value);
    logic signed [23:0] rounded;
    logic signed [17:0] shifted;
    rounded = 24'(signed'(value)) + 24'sd32;
    shifted = 18'(rounded >>> 6);
    if (shifted > 18'sd32767) begin
      scale = {1'b1, 16'h7FFF};
    end else if (shifted < -18'sd32768) begin
      scale = {1'b1, 16'h8000};
    end else begin
      scale = {1'b0, shifted[15:0]};
    end
  endfunction

  function automatic logic [16:0] negate(input logic [15:0] value, input logic flip);
    if (!flip) begin
      negate = {1'b0, value};
    end else if (value == 16'h8000) begin
      negate = {1'b1, 16'h7FFF};
    end else begin
      negate = {1'b0, 16'(-value)};
    end
  endfunction

  function automatic logic [16:0] add(input logic [15:0] a, input logic [15:0] b);
    logic signed [16:0] sum;
    sum = 17'(signed'(a)) + 17'(signed'(b));
    if (sum > 17'sd32767) begin
      add = {1'b1, 16'h7FFF};
    end else if (sum < -17'sd32768) begin
      add = {1'b1, 16'h8000};
    end else begin
      add = {1'b0, sum[15:0]};
    end
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    DECIDE,
    READ,
    WAIT,
    SUM,
    WRITE
  } state_t;

  state_t      state;
  logic [1:0]  wait_count;
  logic [4:0]  slot;
  logic [1:0]  bank;
  logic [3:0]  word;
  logic        upper;
  logic        first_use;
  logic        invalid;
  logic        leading;
  logic [15:0] value_i;
  logic [15:0] value_q;
  logic        clamped;
  logic [31:0] inv_seen;
  logic [31:0] sat_seen;

  // scaling and descrambling
  logic [16:0] scaled_i;
  logic [16:0] scaled_q;
  logic [16:0] flipped_i;
  logic [16:0] flipped_q;
  logic [4:0]  item_slot;

  assign scaled_i = scale(item_i);
  assign scaled_q = scale(item_q);
  assign flipped_i = negate(scaled_i[15:0], item_gold[0]);
  assign flipped_q = negate(scaled_q[15:0], item_mod ? item_gold[1] : item_gold[0]);
  assign item_slot = item_reps == 3'd0 ? item_first + 5'(item_unit) :
                     item_first + 5'({item_unit, 1'b0}) + 5'(item_repetition[0]);

  // readout sequence
  logic        send_active;
  logic [6:0]  send_count;
  logic [4:0]  send_slot_q;
  logic [21:0] send_header_q;
  logic        send_read;
  logic        port_free;

  assign send_read = send_active && !send_count[0] && send_count <= 7'd94;
  assign port_free = !send_read;

  // an item for the slot whose packet is being read waits until the header has been formed and the
  // slot's first word read, because the next codeword's first write is data symbol 0 of the slot
  logic slot_reading;

  assign slot_reading = (send_grant && send_grant_slot == slot) || (send_start && send_slot == slot) ||
                        (send_active && send_count < 7'd3 && send_slot_q == slot);

  // repetition memories
  logic [2:0]  mem_en;
  logic        mem_we;
  logic [8:0]  mem_addr;
  logic [31:0] mem_din;
  logic        mem_upper;
  logic        mem_clk;
  logic [63:0] mem_dout [3];
  logic [63:0] captured [3];

  logic [16:0] summed_i;
  logic [16:0] summed_q;
  logic [63:0] current;
  logic [31:0] current_half;

  assign current = bank[1] ? captured[2] : bank[0] ? captured[1] : captured[0];
  assign current_half = upper ? current[63:32] : current[31:0];
  assign summed_i = add(current_half[15:0], value_i);
  assign summed_q = add(current_half[31:16], value_q);

  logic combine_read;
  logic combine_write;

  assign combine_read = state == READ && port_free;
  assign combine_write = state == WRITE && port_free && !slot_reading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en <= '0;
      mem_we <= 1'b0;
      mem_addr <= '0;
      mem_din <= '0;
      mem_upper <= 1'b0;
    end else begin
      mem_en <= '0;
      if (send_read) begin
        mem_en[send_count[6:5]] <= 1'b1;
        mem_we <= 1'b0;
        mem_addr <= {send_slot_q, send_count[4:1]};
      end else if (combine_read || combine_write) begin
        mem_en[bank] <= 1'b1;
        mem_we <= combine_write;
        mem_addr <= {slot, word};
        mem_din <= {value_q, value_i};
        mem_upper <= upper;
      end
    end
  end

  clock_gate u_mem_gate (
      .clk        (clk),
      .enable     (|mem_en),
      .test_enable(test_enable),
      .gclk       (mem_clk)
  );

  for (genvar b = 0; b < 3; b++) begin : g_bank
    sram_512x64 u_rep_mem (
        .clk (mem_clk),
        .men (mem_en[b]),
        .wen (mem_we),
        .ren (!mem_we),
        .addr(mem_addr),
        .din ({mem_din, mem_din}),
        .bm  ({{32{mem_upper}}, {32{!mem_upper}}}),
        .dout(mem_dout[b])
    );

    // read capture beside the macro
    always_ff @(posedge clk) begin
      captured[b] <= mem_dout[b];
    end
  end

  // accumulation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      slot <= '0;
      bank <= '0;
      word <= '0;
      upper <= 1'b0;
      first_use <= 1'b0;
      invalid <= 1'b0;
      leading <= 1'b0;
      value_i <= '0;
      value_q <= '0;
      clamped <= 1'b0;
      inv_seen <= '0;
      sat_seen <= '0;
      slot_write <= 1'b0;
      slot_write_index <= '0;
    end else begin
      slot_write <= 1'b0;
      unique case (state)
        IDLE: begin
          if (item_valid) begin
            slot <= item_slot;
            bank <= item_index[6:5];
            word <= item_index[4:1];
            upper <= item_index[0];
            first_use <= item_reps == 3'd0 ? item_repetition == '0 : item_repetition[6:1] == '0;
            invalid <= item_invalid;
            leading <= item_index == '0;
            value_i <= item_invalid ? '0 : flipped_i[15:0];
            value_q <= item_invalid ? '0 : flipped_q[15:0];
            clamped <= scaled_i[16] || scaled_q[16] || flipped_i[16] || flipped_q[16];
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (slot_reading) begin
            state <= DECIDE;
          end else if (first_use) begin
            state <= WRITE;
          end else if (invalid) begin
            inv_seen[slot] <= 1'b1;
            sat_seen[slot] <= sat_seen[slot] | clamped;
            state <= IDLE;
          end else begin
            sat_seen[slot] <= sat_seen[slot] | clamped;
            state <= READ;
          end
        end
        READ: begin
          if (port_free) begin
            wait_count <= '0;
            state <= WAIT;
          end
        end
        WAIT: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 2'd1) begin
            state <= SUM;
          end
        end
        SUM: begin
          value_i <= summed_i[15:0];
          value_q <= summed_q[15:0];
          if (summed_i[16] || summed_q[16]) begin
            sat_seen[slot] <= 1'b1;
          end
          state <= WRITE;
        end
        WRITE: begin
          // a first write takes the slot's flags with its data, so a packet being read keeps its own
          if (combine_write) begin
            if (first_use && leading) begin
              inv_seen[slot] <= invalid;
              sat_seen[slot] <= clamped;
            end else if (first_use) begin
              inv_seen[slot] <= inv_seen[slot] | invalid;
              sat_seen[slot] <= sat_seen[slot] | clamped;
            end
            slot_write <= 1'b1;
            slot_write_index <= slot;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign item_ready = state == IDLE;

  // packet output
  logic [31:0] held;
  logic [1:0]  symbol_bank;
  logic        symbol_odd;
  logic [31:0] pair_low;
  logic [63:0] pair;

  assign symbol_bank = 2'((send_count - 7'd3) >> 5);
  assign symbol_odd = !send_count[0];
  assign pair = symbol_bank[1] ? captured[2] : symbol_bank[0] ? captured[1] : captured[0];
  assign pair_low = pair[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_active <= 1'b0;
      send_count <= '0;
      send_slot_q <= '0;
      send_header_q <= '0;
      send_done <= 1'b0;
      sym_valid <= 1'b0;
      sym_data <= '0;
      sym_last <= 1'b0;
      held <= '0;
    end else begin
      send_done <= 1'b0;
      if (send_start) begin
        send_active <= 1'b1;
        send_count <= '0;
        send_slot_q <= send_slot;
        send_header_q <= send_header;
      end else if (send_active) begin
        send_count <= send_count + 1'b1;
        if (send_count == 7'd2) begin
          sym_valid <= 1'b1;
          sym_data <= {8'd0, sat_seen[send_slot_q], inv_seen[send_slot_q], send_header_q};
        end else if (send_count >= 7'd3 && send_count <= 7'd98) begin
          if (!symbol_odd) begin
            sym_data <= pair_low;
            held <= pair[63:32];
          end else begin
            sym_data <= held;
          end
          sym_last <= send_count == 7'd98;
        end else if (send_count == 7'd99) begin
          sym_valid <= 1'b0;
          sym_last <= 1'b0;
          sym_data <= '0;
          send_active <= 1'b0;
          send_done <= 1'b1;
        end
      end
    end
  end

  assign busy = state != IDLE || send_active || send_done || slot_write || (|mem_en);

endmodule
