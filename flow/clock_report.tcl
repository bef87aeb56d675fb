set corner $::env(REPORT_CORNER)
set ::env(LAYOUT_CORNERS) $corner
source [file join [file dirname [info script]] load_layout.tcl]
source [file join [file dirname [info script]] lanes.tcl]
source [file join [file dirname [info script]] variant.tcl]
set block [ord::get_db_block]

# one corner a session, so generated clocks take no latency from another
set ::clock_tree_built 1
set sdc $::env(RFDAC_SDC)
if {[info exists ::env(REPORT_SDC)]} {
  set sdc $::env(REPORT_SDC)
}
read_sdc $sdc
if {[info exists ::env(REPORT_FLOW_EXCEPTIONS)]} {
  source [file join [file dirname [info script]] flow_exceptions.tcl]
}
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef [file rootname $::env(LAYOUT_REPORT)].spef
write_spef $spef
read_spef $spef
file delete $spef

set channel [open $::env(LAYOUT_REPORT) w]
proc line {channel text} {
  puts $channel $text
  puts $text
}

# worst slack and its endpoint, or nothing where no path is timed
proc worst_path {delay {group ""}} {
  set arguments [list -path_delay $delay -group_path_count 1]
  if {$group ne ""} {
    lappend arguments -path_group $group
  }
  set worst {}
  foreach path [find_timing_paths {*}$arguments] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

proc worst {delay {group ""}} {
  return [lindex [worst_path $delay $group] 0]
}

proc slack_text {slack} {
  if {$slack eq ""} {
    return "    none"
  }
  return [format "%8.1f ps" $slack]
}

# timing with the constraints as sign-off reads them
line $channel "corner $corner, [file tail $sdc][expr {[info exists ::env(REPORT_FLOW_EXCEPTIONS)] ? " with the flow's exceptions" : ""}], [file tail $::env(LAYOUT_ODB)], extracted wires"
foreach {kind delay} {setup max hold min} {
  set path [worst_path $delay]
  if {$path eq ""} {
    utl::error FLW 980 "no $kind path found"
  }
  line $channel [format "%-5s worst slack %s at %s, total negative slack %.1f ps" $kind \
    [slack_text [lindex $path 0]] [lindex $path 1] [total_negative_slack -$delay]]
}
foreach group [sta::path_group_names] {
  if {[string match "* *" $group] || $group eq "unconstrained"} {
    continue
  }
  line $channel [format "  %-14s setup %s, hold %s" $group [slack_text [worst max $group]] [slack_text [worst min $group]]]
}

# Slacks come with the derates. Insertion, skew and the lane delays are then
# read without them, as built, at the register clock pins of each clock.
set lane_slacks {}
foreach lane $::lanes {
  if {[llength [get_clocks -quiet lane_${lane}_clk]] > 0} {
    dict set lane_slacks $lane [list [worst max lane_${lane}_clk] [worst min lane_${lane}_clk]]
  }
}
unset_timing_derate

line $channel ""
line $channel "clock          registers  insertion min..max     skew"
set tree_figures {}
foreach clock [get_clocks -quiet {clk_* scan_clk_*}] {
  set clock [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 981 "no register clock pin found on $clock"
  }
  set arrivals [lsort -real $arrivals]
  line $channel [format "%-14s %9d %8.1f..%-8.1f %8.1f ps" $clock [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  dict set tree_figures $clock [list [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# insertion and skew limits of the specification
set tree_failures 0
set insertion_limit 350.0
set skew_limit 80.0
if {[info exists ::env(CLOCK_INSERTION_LIMIT)]} {
  set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
  set skew_limit $::env(CLOCK_SKEW_LIMIT)
}
foreach {clock insertion_limit skew_limit} [list clk_dac $insertion_limit $skew_limit clk_rx $insertion_limit {}] {
  if {![dict exists $tree_figures $clock]} {
    continue
  }
  lassign [dict get $tree_figures $clock] insertion skew
  set verdict [expr {$insertion <= $insertion_limit ? "PASS" : "FAIL"}]
  line $channel [format "%s %s insertion %.1f ps (at most %.0f)" $verdict $clock $insertion $insertion_limit]
  incr tree_failures [expr {$verdict eq "FAIL"}]
  if {$skew_limit ne ""} {
    set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
    line $channel [format "%s %s skew %.1f ps (at most %.0f)" $verdict $clock $skew $skew_limit]
    incr tree_failures [expr {$verdict eq "FAIL"}]
  }
}
set arrivals {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [dict get $::macro_clock_pins [[$inst getMaster] getName]] {
      lappend arrivals [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
    }
  }
}
set arrivals [lsort -real $arrivals]
line $channel [format "SRAM clock pins %9d %8.1f..%-8.1f" [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]

# Lane windows: D runs from a flop's clock pin to its data pin, on either
# edge, and C from the leaf net that data and lane clock share to the lane
# clock pin, whose falling edge centres the window.
if {[dict size $lane_slacks] > 0} {
  line $channel ""
  line $channel "lane  setup   hold   D min..max     C      pin fall  duty"
  set period [get_property [get_clocks clk_dac] period]
  set pin_arrivals {}
  dict for {lane slacks} $lane_slacks {
    set leaf [get_property [get_pins lane_${lane}_leaf_buffer/Y] arrival_max_rise]
    set delays {}
    for {set bit 0} {$bit < $::lane_bits} {incr bit} {
      set flop [lindex [output_path "lane_${lane}_data\[$bit\]"] 0]
      set clock [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
      foreach edge {rise fall} {
        lappend delays [expr {[get_property [get_ports "lane_${lane}_data\[$bit\]"] arrival_max_$edge] - $clock}]
      }
    }
    set delays [lsort -real $delays]
    set rise [get_property [get_ports lane_${lane}_clk] arrival_max_rise]
    set fall [expr {fmod([get_property [get_ports lane_${lane}_clk] arrival_max_fall], $period)}]
    set high [expr {fmod($fall - $rise + 2 * $period, $period)}]
    dict set pin_arrivals $lane $fall
    line $channel [format "%-4s %6.1f %6.1f %6.1f..%-6.1f %6.1f %8.1f %6.1f%%" $lane {*}$slacks \
      [lindex $delays 0] [lindex $delays end] [expr {$fall - $leaf}] $fall [expr {100.0 * $high / $period}]]
  }
  set arrivals [lsort -real [dict values $pin_arrivals]]
  line $channel [format "lane clock spread at the pins %.1f ps" [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# cells of the layout, fillers aside
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set taps 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match FILLER* [$master getName]]} {
    continue
  } elseif {[string match TAPCELL* [$master getName]]} {
    incr taps
    set cell_area [expr {$cell_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
line $channel ""
line $channel [format "cells %d (SLVT %.1f%%), taps and endcaps %d, utilization %.1f%% of the core" $cells \
  [expr {100.0 * $slvt / $cells}] $taps [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $channel

if {$tree_failures > 0} {
  utl::error FLW 983 "$tree_failures clock tree limits missed, see $::env(LAYOUT_REPORT)"
}
