// ============================================================================
// eco_banned_netlist.v : netlist with three banned cell instances
// ============================================================================

module eco_banned_case (a, b, c, y, z);
  input a;
  input b;
  input c;
  output y;
  output z;
  wire inner;
  wire \bus[0] ;

  AOI21xp33_ASAP7_75t_R gate (.A1(a), .A2(b), .B(c), .Y(inner));
  AOI21x1_ASAP7_75t_R allowed_gate (.A1(a), .A2(b), .B(c), .Y(\bus[0] ));
  INVx1_ASAP7_75t_SL \u_slow.inverter  (.A(inner), .Y(y));
  INVx1_ASAP7_75t_L allowed_inverter (.A(\bus[0] ), .Y(z));
  MAJIxp5_ASAP7_75t_L majority (.A(a), .B(b), .C(c), .Y());
endmodule
