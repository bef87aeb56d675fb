# Every setup and hold path of one mode at one corner with less than 50 ps of
# slack, worst path per endpoint, as JSON for flow/path_classes.py. The design is either a
# synthesized netlist (LAYOUT_NETLIST, ideal clocks and no wires) or a routed
# database (LAYOUT_ODB, propagated clocks and extracted wires). The period
# of clk_dac comes from CLK_DAC_PERIOD_PS, as in the constraints.
set corner $::env(REPORT_CORNER)
if {[info exists ::env(LAYOUT_NETLIST)]} {
  foreach lib $::env(LAYOUT_LIBS_$corner) {
    read_liberty $lib
  }
  read_verilog $::env(LAYOUT_NETLIST)
  link_design $::env(DESIGN_TOP)
  set ::clock_tree_built 0
  read_sdc $::env(REPORT_SDC)
} else {
  set ::env(LAYOUT_CORNERS) $corner
  source [file join [file dirname [info script]] load_layout.tcl]
  set ::clock_tree_built 1
  read_sdc $::env(REPORT_SDC)
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set spef [file rootname $::env(LAYOUT_REPORT)].spef
  write_spef $spef
  read_spef $spef
  file delete $spef
}

set report $::env(LAYOUT_REPORT)
set limit 200000
foreach delay {max min} {
  report_checks -path_delay $delay -group_path_count $limit -endpoint_path_count 1 -slack_max 50 \
    -format json > [file rootname $report].$delay.json
}
set channel [open $report w]
puts $channel "corner $corner"
puts $channel "period_ps [get_property [get_clocks [lindex [get_clocks *] 0]] period]"
foreach delay {max min} {
  puts $channel "worst_$delay [sta::format_time [sta::worst_slack_cmd $delay] 4]"
  puts $channel "tns_$delay [sta::format_time [sta::total_negative_slack_cmd $delay] 4]"
}
close $channel
