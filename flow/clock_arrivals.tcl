set corner $::env(REPORT_CORNER)
set ::env(LAYOUT_CORNERS) $corner
source [file join [file dirname [info script]] load_layout.tcl]

# one corner a session, so generated clocks take no latency from another
set ::clock_tree_built 1
read_sdc $::env(RFDAC_SDC)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef [file rootname $::env(LAYOUT_REPORT)].spef
write_spef $spef
read_spef $spef
file delete $spef

# Arrivals are read without the derates, as built, as the clock report reads
# its insertion and skew.
unset_timing_derate

# all_registers leaves out the clock gates, because the library describes
# them by a state table, so their clock pins are added one by one.
set pins [all_registers -clock_pins]
set gates 0
foreach pin [get_pins -hierarchical -quiet -filter is_clock==1 *] {
  if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_clock_gate]} {
    lappend pins $pin
    incr gates
  }
}
if {[llength $pins] == 0} {
  utl::error FLW 860 "no register clock pin found"
}

# propagated clocks of the func mode
set clock_names {}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    utl::error FLW 861 "[get_name $clock] is not propagated"
  }
  dict set clock_names [get_name $clock] 0
}

# Each rising arrival at a pin is kept under the clock named in its path's
# tag, which reads "index corner ^max clk_dac ^ ...", so a register that two
# clocks reach gets a line for each. The clock must also be one that the
# timer lists on the pin, which catches a change of the tag's layout.
set lines {}
foreach pin $pins {
  set name [get_full_name $pin]
  set listed [lmap clock [get_property $pin clocks] {get_name $clock}]
  set arrivals {}
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set iterator [$vertex path_iterator rise max]
  while {[$iterator has_next]} {
    set path [$iterator next]
    if {![regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> clock] || [lsearch -exact $listed $clock] < 0} {
      utl::error FLW 862 "$name: no clock of [join $listed {, }] in path tag [$path tag]"
    }
    set arrival [expr {[$path arrival] * 1e12}]
    if {![dict exists $arrivals $clock] || $arrival > [dict get $arrivals $clock]} {
      dict set arrivals $clock $arrival
    }
  }
  $iterator finish
  if {[dict size $arrivals] == 0} {
    utl::error FLW 863 "$name: no clock arrives"
  }
  dict for {clock arrival} $arrivals {
    lappend lines [format "%s\t%s\t%.2f" $name $clock $arrival]
    dict incr clock_names $clock
  }
}

set lines [lsort -unique $lines]
set channel [open $::env(LAYOUT_REPORT) w]
puts $channel "pin\tclock\tarrival_ps"
puts $channel [join $lines "\n"]
close $channel

dict for {clock count} $clock_names {
  puts [format "clock %-12s %6d clock pins" $clock $count]
}
puts "arrivals at [expr {$corner eq "slow" ? "SS" : "FF"}]: [llength $lines] lines for [llength $pins] clock pins,\
  $gates of them on clock gates, in [file tail $::env(LAYOUT_REPORT)]"
