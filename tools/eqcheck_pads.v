// ============================================================================
// eqcheck_pads.v   Signal pads as buffers for the equivalence proof
// ============================================================================

// The checker keeps library pad cells as boxes, which stops the held scan_en
// and test_mode at their pads. Read as buffers, the pads pass the constants.

module sg13g2_IOPadIn (pad, p2c);
  input  pad;
  output p2c;

  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (pad, c2p);
  output pad;
  input  c2p;

  assign pad = c2p;
endmodule
