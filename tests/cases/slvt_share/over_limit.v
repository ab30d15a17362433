// ----------------------------------------------------------------------
// over_limit.v    Netlist with one SLVT cell in three
// ----------------------------------------------------------------------

// 33.3% SLVT over the logic cells. The fill cells would bring it to
// 20% if they were counted, which the check must not do.
module mcr_part (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;

  NAND2xp5_ASAP7_75t_L first (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL second (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L third (.A(n2), .Y(y));
  FILLER_ASAP7_75t_L FILLER_1 ();
  FILLER_ASAP7_75t_L FILLER_2 ();
endmodule
