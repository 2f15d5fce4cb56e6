module cfg_slice (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        cfg_req,
    input  logic        cfg_we,
    input  logic [9:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,

    output logic        request,
    output logic        request_we,
    output logic [9:0]  request_addr,
    output logic [31:0] request_wdata,
    input  logic        reply,
    input  logic [31:0] reply_rdata,

    input  logic        core_busy,
    output logic        clock_enable,

    input  logic        idle,
    input  logic        done_event,
    input  logic        refused_event,
    input  logic        drop_event,
    input  logic        overrun,
    output logic        sts_idle,
    output logic        sts_done,
    output logic        sts_refused,
    output logic        sts_drop,
    output logic        sts_overrun
);

  logic req_in;
  logic waking;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_in <= 1'b0;
      waking <= 1'b1;
      request_we <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
      request <= 1'b0;
      sts_idle <= 1'b1;
      sts_done <= 1'b0;
      sts_refused <= 1'b0;
      sts_drop <= 1'b0;
      sts_overrun <= 1'b0;
    end else begin
      req_in <= cfg_req;
      waking <= 1'b0;
      if (cfg_req) begin
        request_we <= cfg_we;
        request_addr <= cfg_addr;
        request_wdata <= cfg_wdata;
      end
      request <= (request || req_in) && !reply;
      cfg_ack <= reply;
      cfg_rdata <= reply ? reply_rdata : '0;
      sts_idle <= idle;
      sts_done <= done_event;
      sts_refused <= refused_event;
      sts_drop <= drop_event;
      sts_overrun <= overrun;
    end
  end

  // the entry gate opens a cycle ahead of the access, and stays open through reset so that
  // simulators which start from a held reset apply it to the gated registers too
  assign clock_enable = core_busy || req_in || request || waking;

endmodule
