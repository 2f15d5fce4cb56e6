module axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        scan_en,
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
  input  logic        bridge_run,
  input  logic        bridge_open,
  output logic        req,
  output logic        req_we,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        resp,
  input  logic [31:0] resp_rdata,
  input  logic        resp_err
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        have_aw;
  logic        have_w;
  logic        have_ar;
  logic [15:0] aw_addr;
  logic [15:0] ar_addr;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        busy;
  logic        busy_write;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        free;
  logic        issue_write;
  logic        issue_read;
  logic        refuse_write;
  logic        refuse_read;
  logic        finish;
  logic        finish_err;
  logic        transfer_clk;

  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take = s_axi_wvalid && s_axi_wready;
  assign ar_take = s_axi_arvalid && s_axi_arready;

  // one transaction at a time, a complete write ahead of a read
  assign free = !busy && !s_axi_bvalid && !s_axi_rvalid;
  assign issue_write = free && bridge_run && have_aw && have_w;
  assign issue_read = free && bridge_run && have_ar && !(have_aw && have_w);
  assign refuse_write = free && !bridge_run && have_aw && have_w;
  assign refuse_read = free && !bridge_run && have_ar && !(have_aw && have_w);

  // a request left open by a core reset is answered with an error
  assign finish = busy && (resp || !bridge_run);
  assign finish_err = !resp || resp_err;

  // holding, request and response registers
  // the gate is open in reset too, since a simulation that starts in reset gives these registers no reset edge
  clock_gate u_gate (
    .clk        (axi_clk),
    .enable     (aw_take || w_take || ar_take || issue_write || issue_read || refuse_write || refuse_read || finish || !axi_rst_n),
    .test_enable(scan_en),
    .gclk       (transfer_clk)
  );

  // address and data holding
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      have_aw <= 1'b0;
      have_w <= 1'b0;
      have_ar <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      if (aw_take) begin
        have_aw <= 1'b1;
      end else if (issue_write || refuse_write) begin
        have_aw <= 1'b0;
      end
      if (w_take) begin
        have_w <= 1'b1;
      end else if (issue_write || refuse_write) begin
        have_w <= 1'b0;
      end
      if (ar_take) begin
        have_ar <= 1'b1;
      end else if (issue_read || refuse_read) begin
        have_ar <= 1'b0;
      end
      s_axi_awready <= bridge_open && !have_aw && !aw_take;
      s_axi_wready <= bridge_open && !have_w && !w_take;
      s_axi_arready <= bridge_open && !have_ar && !ar_take;
    end
  end

  always_ff @(posedge transfer_clk) begin
    if (aw_take) begin
      aw_addr <= s_axi_awaddr;
    end
    if (w_take) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
    if (ar_take) begin
      ar_addr <= s_axi_araddr;
    end
  end

  // request to the bridge
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      req <= 1'b0;
    end else begin
      req <= issue_write || issue_read;
    end
  end

  always_ff @(posedge transfer_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      req_we <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
      req_wstrb <= '0;
      busy <= 1'b0;
      busy_write <= 1'b0;
    end else begin
      if (issue_write) begin
        req_we <= 1'b1;
        req_addr <= aw_addr;
        req_wdata <= w_data;
        req_wstrb <= w_strb;
      end else if (issue_read) begin
        req_we <= 1'b0;
        req_addr <= ar_addr;
        req_wdata <= '0;
        req_wstrb <= '0;
      end
      if (issue_write || issue_read) begin
        busy <= 1'b1;
        busy_write <= issue_write;
      end else if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  // responses
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      if ((finish && busy_write) || refuse_write) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if ((finish && !busy_write) || refuse_read) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge transfer_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_bresp <= OKAY;
      s_axi_rdata <= '0;
      s_axi_rresp <= OKAY;
    end else begin
      if ((finish && busy_write) || refuse_write) begin
        s_axi_bresp <= (refuse_write || finish_err) ? SLVERR : OKAY;
      end
      if ((finish && !busy_write) || refuse_read) begin
        s_axi_rresp <= (refuse_read || finish_err) ? SLVERR : OKAY;
        s_axi_rdata <= (refuse_read || !resp) ? 32'd0 : resp_rdata;
      end
    end
  end

endmodule
