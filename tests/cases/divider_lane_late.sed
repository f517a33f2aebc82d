# ======================================================================
# divider_lane_late.sed
# Lane 5 divider clear delayed one core cycle
# ======================================================================

/^ *trk_lane u_lane5 /,/;$/ {
  /\.div_clear(/ {
    h
    s/\.div_clear([^)]*)/.div_clear(divider_clear_late)/
  }
}

/^endmodule/ {
  x
  s/.*\.div_clear(\([^)]*\)).*/ DFFHQNx1_ASAP7_75t_R divider_clear_delay (.CLK(clk_core), .D(\1), .QN(divider_clear_late_n));\
 INVx1_ASAP7_75t_R divider_clear_invert (.A(divider_clear_late_n), .Y(divider_clear_late));/
  G
}
