// ===========================================================================
// slvt_heavy.v : two of five logic cells SLVT
// ===========================================================================
module filter_part (a, y);
  input a;
  output y;

  wire n1;
  wire n2;
  wire n3;
  wire n4;

  BUFx2_ASAP7_75t_R u_buffer_r (.A(a), .Y(n1));
  INVx1_ASAP7_75t_R u_inverter_r (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L u_inverter_l (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_SL u_buffer_sl (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_SL u_inverter_sl (.A(n4), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
  FILLER_ASAP7_75t_R u_fill_0 ();
  FILLER_ASAP7_75t_R u_fill_1 ();
endmodule
