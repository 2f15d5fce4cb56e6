module sym_arbiter (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic [3:0] sym_req,
  input  logic [3:0] sym_valid,
  input  logic [3:0] sym_last,
  input  logic       room,
  input  logic       demapper_idle,
  output logic [3:0] sym_grant,
  output logic [1:0] current,
  output logic       header_next
);

  logic       busy;
  logic       started;
  logic [1:0] settle;
  logic [5:0] wait_cycles;
  logic [1:0] last_served;
  logic       pick_any;
  logic [1:0] pick;

  // the first beat after a grant is the packet header
  assign header_next = busy && !started;

  // round robin from the partition after the last one served
  always_comb begin
    pick_any = 1'b0;
    pick = last_served;
    for (int step = 4; step >= 1; step--) begin
      if (sym_req[2'(last_served + 2'(step))]) begin
        pick_any = 1'b1;
        pick = 2'(last_served + 2'(step));
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      started <= 1'b0;
      settle <= '0;
      wait_cycles <= '0;
      last_served <= 2'd3;
      current <= '0;
      sym_grant <= '0;
    end else begin
      sym_grant <= '0;
      if (!busy) begin
        if (settle != 2'd0) begin
          settle <= settle - 2'd1;
        end else if (pick_any && room && demapper_idle) begin
          busy <= 1'b1;
          started <= 1'b0;
          wait_cycles <= '0;
          current <= pick;
          last_served <= pick;
          sym_grant[pick] <= 1'b1;
        end
      end else if (sym_valid[current]) begin
        started <= 1'b1;
        if (sym_last[current]) begin
          busy <= 1'b0;
          settle <= 2'd3;
        end
      end else if (!started) begin
        // a grant that finds nothing to send is given up
        wait_cycles <= wait_cycles + 6'd1;
        if (wait_cycles == 6'd63) begin
          busy <= 1'b0;
          settle <= 2'd3;
        end
      end
    end
  end

endmodule
