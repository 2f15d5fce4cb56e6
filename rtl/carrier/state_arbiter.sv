module state_arbiter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic        lane_req,
    input  logic        lane_we,
    input  logic [5:0]  lane_addr,
    input  logic [47:0] lane_din,
    input  logic [2:0]  lane_fields,
    input  logic        lane_lock,
    input  logic        lane_unlock,

    input  logic        engine_req,
    input  logic        engine_we,
    input  logic [5:0]  engine_addr,
    input  logic [47:0] engine_din,
    input  logic [2:0]  engine_fields,
    input  logic        engine_lock,
    input  logic        engine_unlock,
    output logic        engine_grant,
    output logic        engine_rvalid,

    input  logic        config_req,
    input  logic        config_we,
    input  logic [5:0]  config_addr,
    input  logic [47:0] config_din,
    input  logic [2:0]  config_fields,
    output logic        config_grant,
    output logic        config_rvalid,

    output logic [63:0] rdata,
    output logic        busy
);

  logic [31:0] lane_locks;
  logic [31:0] engine_locks;
  logic        engine_blocked;
  logic        config_blocked;

  assign engine_blocked = lane_locks[engine_addr[4:0]];
  assign config_blocked = lane_locks[config_addr[4:0]] || engine_locks[config_addr[4:0]];

  // fixed priority, lane never waits
  always_comb begin
    engine_grant = 1'b0;
    config_grant = 1'b0;
    if (!lane_req) begin
      if (engine_req && !engine_blocked) begin
        engine_grant = 1'b1;
      end else if (config_req && !config_blocked && !engine_req) begin
        config_grant = 1'b1;
      end
    end
  end

  // registered macro inputs
  logic        mem_en;
  logic        mem_we;
  logic [5:0]  mem_addr;
  logic [47:0] mem_din;
  logic        mem_phase;
  logic        mem_integral;
  logic        mem_frequency;
  logic [2:0]  read_lane;
  logic [2:0]  read_engine;
  logic [2:0]  read_config;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= '0;
      mem_din <= '0;
      mem_phase <= 1'b0;
      mem_integral <= 1'b0;
      mem_frequency <= 1'b0;
      read_lane <= '0;
      read_engine <= '0;
      read_config <= '0;
      lane_locks <= '0;
      engine_locks <= '0;
    end else begin
      mem_en <= lane_req || engine_grant || config_grant;
      read_lane <= {read_lane[1:0], lane_req && !lane_we};
      read_engine <= {read_engine[1:0], engine_grant && !engine_we};
      read_config <= {read_config[1:0], config_grant && !config_we};
      if (lane_req) begin
        mem_we <= lane_we;
        mem_addr <= lane_addr;
        mem_din <= lane_din;
        mem_phase <= lane_fields[0];
        mem_integral <= lane_fields[1];
        mem_frequency <= lane_fields[2];
      end else if (engine_grant) begin
        mem_we <= engine_we;
        mem_addr <= engine_addr;
        mem_din <= engine_din;
        mem_phase <= engine_fields[0];
        mem_integral <= engine_fields[1];
        mem_frequency <= engine_fields[2];
      end else if (config_grant) begin
        mem_we <= config_we;
        mem_addr <= config_addr;
        mem_din <= config_din;
        mem_phase <= config_fields[0];
        mem_integral <= config_fields[1];
        mem_frequency <= config_fields[2];
      end

      if (lane_req && lane_lock) begin
        lane_locks[lane_addr[4:0]] <= 1'b1;
      end
      if (lane_req && lane_unlock) begin
        lane_locks[lane_addr[4:0]] <= 1'b0;
      end
      if (engine_grant && engine_lock) begin
        engine_locks[engine_addr[4:0]] <= 1'b1;
      end
      if (engine_grant && engine_unlock) begin
        engine_locks[engine_addr[4:0]] <= 1'b0;
      end
    end
  end

  // write mask from the three field groups that the clients write
  logic [63:0] mem_bm;

  assign mem_bm = {16'd0, {4{mem_frequency}}, {20{mem_integral}}, {24{mem_phase}}};

  // state memory and its gate
  logic        mem_clk;
  logic [63:0] mem_dout;

  clock_gate u_mem_gate (
      .clk        (clk),
      .enable     (mem_en),
      .test_enable(test_enable),
      .gclk       (mem_clk)
  );

  sram_64x64 u_state_mem (
      .clk (mem_clk),
      .men (mem_en),
      .wen (mem_we),
      .ren (!mem_we),
      .addr(mem_addr),
      .din ({16'd0, mem_din}),
      .bm  (mem_bm),
      .dout(mem_dout)
  );

  // read capture beside the macro
  always_ff @(posedge clk) begin
    rdata <= mem_dout;
  end

  assign engine_rvalid = read_engine[2];
  assign config_rvalid = read_config[2];
  assign busy = mem_en || (|read_lane) || (|read_engine) || (|read_config);

endmodule
