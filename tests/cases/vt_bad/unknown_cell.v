// ===========================================================================
// unknown_cell.v : one cell of no known flavour
// ===========================================================================
module filter_part (a, y);
  input a;
  output y;

  wire n1;

  BUFx2_ASAP7_75t_R u_buffer_r (.A(a), .Y(n1));
  INVx1_ASAP7_75t_X u_inverter_x (.A(n1), .Y(y));
endmodule
