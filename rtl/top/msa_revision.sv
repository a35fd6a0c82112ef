// Metal revision code, one tie-high and one tie-low cell for each bit.
module msa_revision #(
  parameter logic [3:0] METAL = 4'd0
) (
  output logic [3:0] metal
);

  // A metal fix changes a bit by moving its net from one tie cell to the other. Both cells stay in
  // the netlist, and the code never reaches the read logic as a constant.
  for (genvar b = 0; b < 4; b++) begin : g_bit
    logic high;
    logic low;

    (* keep *) sg13g2_tiehi u_high (.L_HI(high));
    (* keep *) sg13g2_tielo u_low (.L_LO(low));

    assign metal[b] = METAL[b] ? high : low;
  end

endmodule
