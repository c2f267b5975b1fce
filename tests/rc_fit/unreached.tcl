source [file join [file dirname [info script]] .. .. scripts rc_fit wire_delay.tcl]

set work $::env(MPC_RC_WORK)
read_kit_lefs

# two buffers drive two loads each, and the parasitics of broken leave its second load unconnected
set file [open $work/pair.v w]
puts $file {module pair (a, b, y1, y2, y3, y4);
  input a, b;
  output y1, y2, y3, y4;
  wire intact, broken;
  BUFx2_ASAP7_75t_R drive_intact (.A(a), .Y(intact));
  BUFx2_ASAP7_75t_R load_intact1 (.A(intact), .Y(y1));
  BUFx2_ASAP7_75t_R load_intact2 (.A(intact), .Y(y2));
  BUFx2_ASAP7_75t_R drive_broken (.A(b), .Y(broken));
  BUFx2_ASAP7_75t_R load_broken1 (.A(broken), .Y(y3));
  BUFx2_ASAP7_75t_R load_broken2 (.A(broken), .Y(y4));
endmodule}
close $file

set file [open $work/pair.spef w]
puts $file {*SPEF "IEEE 1481-1998"
*DESIGN "pair"
*DATE "0"
*VENDOR "none"
*PROGRAM "none"
*VERSION "0"
*DESIGN_FLOW "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*D_NET intact 2.0
*CONN
*I drive_intact:Y O
*I load_intact1:A I
*I load_intact2:A I
*CAP
1 intact:1 1.0
2 load_intact1:A 0.5
3 load_intact2:A 0.5
*RES
1 drive_intact:Y intact:1 0.1
2 intact:1 load_intact1:A 0.2
3 intact:1 load_intact2:A 0.2
*END

*D_NET broken 2.0
*CONN
*I drive_broken:Y O
*I load_broken1:A I
*I load_broken2:A I
*CAP
1 broken:1 1.0
2 load_broken1:A 0.5
3 load_broken2:A 0.5
*RES
1 drive_broken:Y broken:1 0.1
2 broken:1 load_broken1:A 0.2
*END
}
close $file

read_verilog $work/pair.v
link_design pair
read_spef -corner ss $work/pair.spef
sta::find_delays

set items [lmap item [timed_nets] {
  if {[get_full_name [lindex $item 0]] ni {intact broken}} {
    continue
  }
  set item
}]
set unreached [lmap net [unreached_nets $items] {get_full_name $net}]
puts "unreached: $unreached"
if {[llength $items] != 2 || $unreached ne "broken"} {
  puts "rc fit: expected the net broken alone to have an unreached load"
  exit 1
}
