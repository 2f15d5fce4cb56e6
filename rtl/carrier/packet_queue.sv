module packet_queue (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [31:0] finish_mask,
    input  logic [31:0] stop_mask,
    input  logic        hold,
    output logic [4:0]  user,
    input  logic        user_mod,
    input  logic [2:0]  user_units_code,
    input  logic [2:0]  user_reps,
    input  logic [4:0]  user_first,
    input  logic [3:0]  user_shift,
    output logic        release_slot,
    output logic [4:0]  release_index,
    output logic        done,

    input  logic        slot_write,
    input  logic [4:0]  slot_write_index,
    output logic        drop,

    input  logic        grant,
    output logic        request,
    output logic        send_grant,
    output logic [4:0]  send_grant_slot,
    output logic        send_start,
    output logic [4:0]  send_slot,
    output logic [21:0] send_header,
    input  logic        send_done,

    output logic        retire_busy,
    output logic        busy
);

  function automatic logic [4:0] lowest_user(input logic [31:0] mask);
    lowest_user = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (mask[i]) begin
        lowest_user = 5'(i);
      end
    end
  endfunction

  function automatic logic [3:0] unit_count(input logic [2:0] code);
    unique case (code)
      3'd6: unit_count = 4'd8;
      3'd7: unit_count = 4'd10;
      default: unit_count = 4'(code) + 4'd1;
    endcase
  endfunction

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_LOAD,
    WALK_PUSH
  } walk_t;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_REQUEST,
    READ_SEND
  } read_t;

  walk_t       walk;
  read_t       read;
  logic [31:0] pending_finish;
  logic [31:0] pending_stop;
  logic        walk_finish;
  logic [4:0]  walk_index;
  logic [4:0]  walk_count;
  logic [4:0]  entries [32];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [5:0]  count;
  logic [31:0] queued;
  logic [21:0] header [32];

  logic [31:0] pending;
  logic [4:0]  push_slot;
  logic [3:0]  push_unit;
  logic        push_rv;
  logic [6:0]  push_combined;
  logic        push;
  logic        pop;
  logic [4:0]  head;
  logic        start_send;

  assign pending = pending_finish | pending_stop;
  assign push_slot = user_first + walk_index;
  assign push_unit = user_reps == 3'd0 ? walk_index[3:0] : walk_index[4:1];
  assign push_rv = user_reps != 3'd0 && walk_index[0];
  assign push_combined = user_reps == 3'd0 ? 7'd1 : 7'd1 << (user_reps - 3'd1);
  assign push = walk == WALK_PUSH && walk_finish && count != 6'd32;
  assign head = entries[read_pointer];
  assign start_send = read == READ_REQUEST && grant && queued[head] && !(slot_write && slot_write_index == head);
  assign pop = (read == READ_IDLE && count != '0 && !queued[head]) || start_send;
  assign send_grant = start_send;
  assign send_grant_slot = head;

  // retire walk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk <= WALK_IDLE;
      pending_finish <= '0;
      pending_stop <= '0;
      walk_finish <= 1'b0;
      walk_index <= '0;
      walk_count <= '0;
      user <= '0;
      release_slot <= 1'b0;
      release_index <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      release_slot <= 1'b0;
      pending_finish <= pending_finish | finish_mask;
      pending_stop <= pending_stop | stop_mask;
      unique case (walk)
        WALK_IDLE: begin
          if (|pending && !hold) begin
            user <= lowest_user(pending);
            walk <= WALK_LOAD;
          end
        end
        WALK_LOAD: begin
          walk_finish <= pending_finish[user];
          pending_finish[user] <= finish_mask[user];
          pending_stop[user] <= stop_mask[user];
          walk_index <= '0;
          walk_count <= user_reps == 3'd0 ? {1'b0, unit_count(user_units_code)} : {unit_count(user_units_code), 1'b0};
          walk <= WALK_PUSH;
        end
        WALK_PUSH: begin
          release_slot <= 1'b1;
          release_index <= push_slot;
          walk_index <= walk_index + 1'b1;
          if (walk_index == walk_count - 5'd1) begin
            done <= walk_finish;
            walk <= WALK_IDLE;
          end
        end
        default: begin
          walk <= WALK_IDLE;
        end
      endcase
    end
  end

  // readout order and drops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read <= READ_IDLE;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      queued <= '0;
      request <= 1'b0;
      send_start <= 1'b0;
      send_slot <= '0;
      send_header <= '0;
      drop <= 1'b0;
    end else begin
      send_start <= 1'b0;
      drop <= 1'b0;

      if (slot_write && queued[slot_write_index]) begin
        queued[slot_write_index] <= 1'b0;
        drop <= 1'b1;
      end

      if (push) begin
        write_pointer <= write_pointer + 1'b1;
        queued[push_slot] <= 1'b1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end

      count <= count + (push ? 6'd1 : 6'd0) - (pop ? 6'd1 : 6'd0);

      unique case (read)
        READ_IDLE: begin
          if (count != '0 && queued[head]) begin
            request <= 1'b1;
            read <= READ_REQUEST;
          end
        end
        READ_REQUEST: begin
          if (!queued[head] || (slot_write && slot_write_index == head)) begin
            request <= 1'b0;
            read <= READ_IDLE;
          end else if (grant) begin
            request <= 1'b0;
            queued[head] <= 1'b0;
            send_start <= 1'b1;
            send_slot <= head;
            send_header <= header[head];
            read <= READ_SEND;
          end
        end
        READ_SEND: begin
          if (send_done) begin
            read <= READ_IDLE;
          end
        end
        default: begin
          read <= READ_IDLE;
        end
      endcase
    end
  end

  // entry and header words
  for (genvar e = 0; e < 32; e++) begin : g_word
    logic [4:0]  entry;
    logic [21:0] header_word;

    always_ff @(posedge clk) begin
      if (push && write_pointer == 5'(e)) begin
        entry <= push_slot;
      end
    end

    always_ff @(posedge clk) begin
      if (push && push_slot == 5'(e)) begin
        header_word <= {user_shift, push_combined, user_mod, push_rv, push_unit, user};
      end
    end

    assign entries[e] = entry;
    assign header[e] = header_word;
  end

  assign retire_busy = walk != WALK_IDLE || (|pending) || (|finish_mask) || (|stop_mask);
  // a finish or stop mask is work from the cycle it arrives: it stands for one cycle only, and with the
  // rest of the partition idle the entry gate would otherwise close before the mask is taken
  assign busy = walk != WALK_IDLE || (|pending) || (|finish_mask) || (|stop_mask) || count != '0 ||
                read != READ_IDLE || done || drop || release_slot || send_start;

endmodule
