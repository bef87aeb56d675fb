set ::env(LAYOUT_CORNERS) {slow fast}
source [file join [file dirname [info script]] load_layout.tcl]

# the flow's own constraints of this stage
read_sdc [file rootname $::env(LAYOUT_ODB)].sdc
estimate_parasitics -global_routing

# Detailed routing starts only with timing nearly met, since it moves
# slack by a few picoseconds here and would not close a larger miss.
set setup_floor -20.0
set hold_floor -10.0

set channel [open $::env(LAYOUT_REPORT) w]
set failed {}
foreach corner [sta::corners] {
  set name [$corner name]
  set setup 1e9
  set hold 1e9
  foreach {delay kind} {max setup min hold} {
    set paths [find_timing_paths -path_delay $delay -corner $name]
    if {[llength $paths] == 0} {
      utl::error FLW 970 "no $kind path at $name"
    }
    foreach path $paths {
      set $kind [expr {min([set $kind], [get_property $path slack])}]
    }
  }
  puts $channel [format "%-4s setup worst slack %7.1f ps, hold worst slack %7.1f ps" $name $setup $hold]
  if {$setup < $setup_floor} {
    lappend failed "setup $setup ps at $name"
  }
  if {$hold < $hold_floor} {
    lappend failed "hold $hold ps at $name"
  }
}
close $channel
if {[llength $failed] > 0} {
  utl::error FLW 971 "global route too far from timing for detailed routing: [join $failed {, }]"
}
