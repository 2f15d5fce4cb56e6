module carrier_regs (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        request,
    input  logic        request_we,
    input  logic [9:0]  request_addr,
    input  logic [23:0] request_wdata,
    output logic        reply,
    output logic [31:0] reply_rdata,

    output logic [4:0]  kp,
    output logic [4:0]  kf,
    output logic [8:0]  cell_id,
    output logic [7:0]  gap_period,
    output logic [7:0]  gap_length,

    input  logic        idle,
    input  logic        overrun_event,
    input  logic        refused_event,
    input  logic        drop_event,
    output logic        overrun,
    input  logic [31:0] lane_cycles,
    input  logic [31:0] lane_samples,
    output logic        counters_clear,

    output logic        user_write,
    output logic [4:0]  user_index,
    output logic        user_word,
    input  logic [31:0] user_rdata,

    output logic        mem_req,
    output logic        mem_we,
    output logic [5:0]  mem_addr,
    output logic [47:0] mem_din,
    output logic [2:0]  mem_fields,
    input  logic        mem_grant,
    input  logic        mem_rvalid,
    input  logic [47:0] mem_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    READBACK
  } state_t;

  state_t      state;
  logic        refused;
  logic [7:0]  drops;

  logic        user_space;
  logic        state_word;
  logic        frequency_word;

  assign user_space = request_addr[9:7] == 3'b010;
  assign user_index = request_addr[6:2];
  assign user_word = request_addr[0];
  assign state_word = user_space && request_addr[1];
  assign frequency_word = request_addr[0];

  // register read mux
  logic [31:0] register_rdata;

  always_comb begin
    register_rdata = '0;
    if (user_space) begin
      register_rdata = user_rdata;
    end else begin
      unique case (request_addr)
        10'd0: register_rdata = {19'd0, kf, 3'd0, kp};
        10'd1: register_rdata = {23'd0, cell_id};
        10'd2: register_rdata = {16'd0, drops, 5'd0, refused, overrun, idle};
        10'd3: register_rdata = lane_cycles;
        10'd4: register_rdata = lane_samples;
        10'd5: register_rdata = {16'd0, gap_length, gap_period};
        default: register_rdata = '0;
      endcase
    end
  end

  // state words of a user
  assign mem_req = state == ACCESS;
  assign mem_we = request_we;
  assign mem_addr = {1'b0, user_index};
  assign mem_din = {request_wdata[23:0], request_wdata[23:0]};
  assign mem_fields = frequency_word ? 3'b110 : 3'b001;

  logic start;

  assign start = state == IDLE && request && !reply;
  assign user_write = start && request_we && user_space && !state_word;
  assign counters_clear = start && request_we && (request_addr == 10'd3 || request_addr == 10'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      reply <= 1'b0;
      reply_rdata <= '0;
      kp <= 5'd2;
      kf <= 5'd12;
      cell_id <= '0;
      gap_period <= 8'd128;
      gap_length <= 8'd20;
      refused <= 1'b0;
      overrun <= 1'b0;
      drops <= '0;
    end else begin
      reply <= 1'b0;

      // sticky status
      if (overrun_event) begin
        overrun <= 1'b1;
      end
      if (refused_event) begin
        refused <= 1'b1;
      end
      if (drop_event && drops != 8'hFF) begin
        drops <= drops + 1'b1;
      end

      unique case (state)
        IDLE: begin
          if (start) begin
            if (state_word) begin
              state <= ACCESS;
            end else begin
              reply <= 1'b1;
              reply_rdata <= request_we ? '0 : register_rdata;
              if (request_we) begin
                unique case (request_addr)
                  10'd0: begin
                    kp <= request_wdata[4:0];
                    kf <= request_wdata[12:8];
                  end
                  10'd1: cell_id <= request_wdata[8:0];
                  10'd2: begin
                    if (request_wdata[1] && !overrun_event) begin
                      overrun <= 1'b0;
                    end
                    if (request_wdata[2] && !refused_event) begin
                      refused <= 1'b0;
                    end
                    drops <= '0;
                  end
                  10'd5: begin
                    gap_period <= request_wdata[7:0];
                    gap_length <= request_wdata[15:8];
                  end
                  default: begin
                  end
                endcase
              end
            end
          end
        end
        ACCESS: begin
          if (mem_grant) begin
            if (request_we) begin
              reply <= 1'b1;
              reply_rdata <= '0;
              state <= IDLE;
            end else begin
              state <= READBACK;
            end
          end
        end
        READBACK: begin
          if (mem_rvalid) begin
            reply <= 1'b1;
            reply_rdata <= {8'd0, frequency_word ? mem_rdata[47:24] : mem_rdata[23:0]};
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
