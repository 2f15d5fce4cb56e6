module metal_revision #(
  parameter logic [15:0] VALUE = 16'h0000
) (
  output logic [15:0] value
);

  // every bit has both tie cells, so that a metal-only change moves the bit to the other one
  for (genvar i = 0; i < 16; i++) begin : g_bit
    logic high;
    logic low;
    (* keep *) logic level;

    (* keep *) sg13g2_tiehi u_high (
      .L_HI(high)
    );

    (* keep *) sg13g2_tielo u_low (
      .L_LO(low)
    );

    assign level = VALUE[i] ? high : low;
    assign value[i] = level;
  end

endmodule
