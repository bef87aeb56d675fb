set start [clock seconds]

# inputs
foreach name {REPORT_CORNER REPORT_DEF REPORT_LEFS REPORT_LIBS REPORT_FILE RFDAC_SDC} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 810 "$name is not set"
  }
}
set spef ""
if {[info exists ::env(REPORT_SPEF)]} {
  set spef [string trim $::env(REPORT_SPEF)]
}
foreach file [concat $::env(REPORT_LEFS) $::env(REPORT_LIBS) $::env(REPORT_DEF) $::env(RFDAC_SDC) $spef] {
  if {![file readable $file]} {
    utl::error FLW 811 "cannot read $file"
  }
}

# Every cell view must be of this corner. The SRAMs have a typical view only.
set corner [string toupper $::env(REPORT_CORNER)]
foreach lib $::env(REPORT_LIBS) {
  set name [file tail $lib]
  if {[string match fake* $name]} {
    continue
  }
  if {![string match "*_${corner}_*" $name]} {
    utl::error FLW 812 "$name is not a view of corner $corner"
  }
}

foreach lef $::env(REPORT_LEFS) {
  read_lef $lef
}
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}

# the back end may rewrite the layout while it is read
proc stamp {file} {
  return [list [file mtime $file] [file size $file]]
}
set def_stamp [stamp $::env(REPORT_DEF)]
read_def $::env(REPORT_DEF)
if {[stamp $::env(REPORT_DEF)] ne $def_stamp} {
  utl::error FLW 823 "$::env(REPORT_DEF) changed while it was read"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  utl::error FLW 813 "$::env(REPORT_DEF) holds no design"
}
source [file join [file dirname [info script]] lanes.tcl]

set ::clock_tree_built 1
read_sdc $::env(RFDAC_SDC)

# The extracted file gives some nets the name of a cell (lane_ie_forward_0,
# scan_tap_ie_0, clock_trunk_0), and the reader takes name:node as a pin of
# that cell, so it drops the inner nodes of those nets. A copy in which such
# cells have a name of their own is read, and the cells get theirs back after.
proc read_extracted {path copy} {
  set block [ord::get_db_block]
  set spef_stamp [stamp $path]
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {[stamp $path] ne $spef_stamp} {
    utl::error FLW 824 "$path changed while it was read"
  }
  set end [string first "\n*D_NET " $text]
  set ports [string first "\n*PORTS" $text]
  if {$ports >= 0 && ($end < 0 || $ports < $end)} {
    set end $ports
  }
  if {$end < 0} {
    utl::error FLW 814 "$path has no nets"
  }
  set nets [dict create]
  foreach {match index} [regexp -all -inline -line {^\*D_NET \*(\d+) } $text] {
    dict set nets $index 1
  }
  set renamed {}
  set lines {}
  foreach line [split [string range $text 0 $end] "\n"] {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name] && ![dict exists $nets $index]
        && [$block findNet $name] ne "NULL" && [$block findInst $name] ne "NULL"} {
      if {[$block findInst ${name}_cell] ne "NULL"} {
        utl::error FLW 815 "cannot rename $name, ${name}_cell exists"
      }
      set line "*$index ${name}_cell"
      lappend renamed $name
    }
    lappend lines $line
  }
  set channel [open $copy w]
  puts -nonewline $channel [join $lines "\n"]
  puts -nonewline $channel [string range $text [expr {$end + 1}] end]
  close $channel
  unset text

  foreach name $renamed {
    [$block findInst $name] rename ${name}_cell
  }
  read_spef $copy
  foreach name $renamed {
    [$block findInst ${name}_cell] rename $name
  }
  file delete $copy
  return [llength $renamed]
}

if {$spef ne ""} {
  set renamed [read_extracted $spef [file rootname $::env(REPORT_FILE)].spef]
  set parasitics "extracted, [file tail $spef] of [clock format [file mtime $spef] -format {%Y-%m-%d %H:%M:%S} -gmt 1] UTC"
  if {$renamed > 0} {
    append parasitics ", with $renamed cells renamed while it was read, as their nets share their names"
  }
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement, since the flow wrote no extracted file"
}

# every net of the lane paths fully annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated [dict create]
set counts {}
foreach text [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (.*)\.$} $text -> count kind]} {
    lappend counts "$count $kind"
  } elseif {[string trim $text] ne ""} {
    dict set unannotated [lindex [split [string trim $text] /] 0] 1
  }
}
if {[llength $counts] == 0} {
  utl::error FLW 816 "no annotation summary from the timer"
}

set channel [open $::env(REPORT_FILE) w]
proc line {text} {
  puts $::channel $text
}
set passed 0
set failed 0
proc verdict {ok text} {
  if {$ok} {
    incr ::passed
    set text "PASS $text"
  } else {
    incr ::failed
    set text "FAIL $text"
  }
  lappend ::verdicts $text
  puts $text
}
set verdicts {}

set def_time [clock format [file mtime $::env(REPORT_DEF)] -format {%Y-%m-%d %H:%M:%S} -gmt 1]
line "Lane skew of [$block getName] at $corner"
line ""
line "layout      $::env(REPORT_DEF) of $def_time UTC"
line "constraints [file tail $::env(RFDAC_SDC)], func mode, clocks propagated"
line "parasitics  $parasitics"
line "annotation  [join $counts {, }]"
line "libraries   [llength $::env(REPORT_LIBS)] files of corner $corner, SRAMs typical"
line ""
line "Times count from the rising clk_dac edge at the clk_dac pin. C runs from the leaf net"
line "that a lane's flops and its clock chain share to the falling edge at the lane clock pin,"
line "and D from that net to a data pin. Min and max are the early and late arrivals with the"
line "5% derates below the leaf net, the part above it being common to a bit and its clock."
line "The offset is D - C as built, and the derated offset runs from 0.95 D - 1.05 C to"
line "1.05 D - 0.95 C. The margin is what the derated offset leaves of -27..+7 ps, and the"
line "35 ps margin what the offset as built leaves of -35..+35 ps."
line ""
line "The lane clock's falling edge marks the half-period point between two capture edges."
line "Every data bit must reach its pin within 35 ps of its lane clock's falling edge, which"
line "with 28 ps of setup and 8 ps of hold uncertainty leaves -27..+7 ps. The four lane clocks"
line "must fall within 120 ps of each other at their pins. The array's setup of 70 ps and hold"
line "of 50 ps are taken from the low and high times of the lane clock after the 35 ps window."
line ""

# timer slack with the derates and its common path credit
set slacks [dict create]
foreach lane $::lanes {
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -path_group lane_${lane}_clk -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      utl::error FLW 817 "no $kind path to lane $lane"
    }
    dict set slacks $lane $kind [get_property [lindex $paths 0] slack]
  }
}

# Arrivals below are as built. The window checks put the 5% derates on the
# part below the leaf net only, since the part above it is common to a bit
# and its lane clock.
unset_timing_derate

proc arrival {pin edge delay} {
  set value [get_property $pin arrival_${delay}_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    utl::error FLW 818 "no $delay $edge arrival at [get_full_name $pin]"
  }
  return $value
}

proc port_pin {name} {
  return [sta::get_port_pin [get_ports $name]]
}

set dac [get_clocks clk_dac]
set period [get_property $dac period]
set early 0.95
set late 1.05
set window 35.0
set setup_uncertainty 28.0
set hold_uncertainty 8.0
set upper [expr {$window - $setup_uncertainty}]
set lower [expr {-$window + $hold_uncertainty}]
set array_setup 70.0
set array_hold 50.0

set summary [dict create]
foreach lane $::lanes {
  set chain [forward_chain $lane]
  set leaf_net [[input_iterm [lindex $chain 0]] getNet]
  set leaf_driver [net_driver $leaf_net]
  if {$leaf_driver eq "NULL"} {
    utl::error FLW 819 "nothing drives the leaf net of lane $lane"
  }
  set flops [lane_flops $lane]
  foreach flop $flops {
    if {[[$flop findITerm CLK] getNet] ne $leaf_net} {
      utl::error FLW 820 "[$flop getName] is not clocked from [$leaf_net getName], the net of the lane $lane clock chain"
    }
  }

  # parasitics complete on every path below the leaf net
  set path_cells [list [$leaf_driver getName]]
  foreach inst $chain {
    lappend path_cells [$inst getName]
  }
  for {set bit 0} {$bit < $::lane_bits} {incr bit} {
    foreach inst [output_path "lane_${lane}_data\[$bit\]"] {
      lappend path_cells [$inst getName]
    }
  }
  foreach name $path_cells {
    if {[dict exists $unannotated $name]} {
      utl::error FLW 821 "the parasitics of $name on lane $lane are incomplete"
    }
  }

  set common [get_pins "[$leaf_driver getName]/[[[output_iterm $leaf_driver] getMTerm] getName]"]
  set leaf_min [arrival $common rise min]
  set leaf_max [arrival $common rise max]

  # arrivals at the lane clock pin count from the generated clock's own edges
  set clock [get_clocks lane_${lane}_clk]
  lassign [$clock waveform] rise_edge fall_edge
  set scale [expr {$period / [$clock period]}]
  set rise_edge [expr {$rise_edge * $scale}]
  set fall_edge [expr {$fall_edge * $scale}]
  set clock_pin [port_pin lane_${lane}_clk]
  set fall_min [expr {[arrival $clock_pin fall min] - $fall_edge}]
  set fall_max [expr {[arrival $clock_pin fall max] - $fall_edge}]
  set rise [expr {([arrival $clock_pin rise min] + [arrival $clock_pin rise max]) / 2 - $rise_edge}]
  set fall [expr {($fall_min + $fall_max) / 2}]
  set clock_min [expr {$fall_min - $leaf_min}]
  set clock_max [expr {$fall_max - $leaf_max}]
  if {$clock_min <= 0 || $clock_max >= $period / 2} {
    utl::error FLW 822 "lane $lane clock path of [format %.1f $clock_min] ps cannot be from the leaf net"
  }

  line "Lane $lane"
  line ""
  line [format "leaf net %s, driven by %s, rise %.1f..%.1f ps" [$leaf_net getName] [get_full_name $common] $leaf_min $leaf_max]
  line [format "lane clock chain %s" [join [lmap inst $chain {format "%s (%s)" [$inst getName] [[$inst getMaster] getName]}] ", "]]
  line [format "lane clock at the pin: fall %.1f ps, C %.1f..%.1f ps, rise %.1f ps after the clk_dac fall" \
    $fall $clock_min $clock_max $rise]
  line ""
  line "bit   rise min   rise max   fall min   fall max   offset min..max   derated min..max   margin  35 ps margin"

  set worst_bit ""
  set worst_margin 1e9
  set lane_offsets {}
  set lane_derated {}
  set lane_data {}
  for {set bit 0} {$bit < $::lane_bits} {incr bit} {
    set pin [port_pin "lane_${lane}_data\[$bit\]"]
    set columns {}
    set data_min 1e9
    set data_max -1e9
    foreach edge {rise fall} {
      set minimum [expr {[arrival $pin $edge min] - $leaf_min}]
      set maximum [expr {[arrival $pin $edge max] - $leaf_max}]
      lappend columns [expr {$leaf_min + $early * $minimum}] [expr {$leaf_max + $late * $maximum}]
      set data_min [expr {min($data_min, $minimum)}]
      set data_max [expr {max($data_max, $maximum)}]
    }
    set offset_min [expr {$data_min - $clock_max}]
    set offset_max [expr {$data_max - $clock_min}]
    set derated_min [expr {$early * $data_min - $late * $clock_max}]
    set derated_max [expr {$late * $data_max - $early * $clock_min}]
    set margin [expr {min($derated_min - $lower, $upper - $derated_max)}]
    if {$margin < $worst_margin} {
      set worst_margin $margin
      set worst_bit $bit
    }
    lappend lane_offsets $offset_min $offset_max
    lappend lane_derated $derated_min $derated_max
    lappend lane_data $data_min $data_max
    line [format "%3d %10.1f %10.1f %10.1f %10.1f %8.1f..%-8.1f %8.1f..%-8.1f %8.1f %13.1f" $bit {*}$columns \
      $offset_min $offset_max $derated_min $derated_max $margin \
      [expr {$window - max(abs($offset_min), abs($offset_max))}]]
  }
  line ""

  set lane_offsets [lsort -real $lane_offsets]
  set lane_derated [lsort -real $lane_derated]
  set lane_data [lsort -real $lane_data]
  set high [expr {$period / 2 + $fall - $rise}]
  dict set summary $lane [dict create \
    fall $fall rise $rise high $high clock [list $clock_min $clock_max] \
    array_setup_margin [expr {$period - $high - $window - $array_setup}] \
    array_hold_margin [expr {$high - $window - $array_hold}] \
    data [list [lindex $lane_data 0] [lindex $lane_data end]] \
    offset [list [lindex $lane_offsets 0] [lindex $lane_offsets end]] \
    derated [list [lindex $lane_derated 0] [lindex $lane_derated end]] \
    worst_bit $worst_bit margin $worst_margin]
}

# summary
line "Summary at $corner"
line ""
line "lane  clock fall   C min..max     D min..max      offset min..max   derated min..max   worst bit  margin  timer setup  hold"
dict for {lane figures} $summary {
  dict with figures {
    line [format "%-4s %11.1f %6.1f..%-6.1f %6.1f..%-6.1f %8.1f..%-8.1f %8.1f..%-8.1f %6d %10.1f %9.1f %7.1f" $lane $fall {*}$clock \
      {*}$data {*}$offset {*}$derated $worst_bit $margin [dict get $slacks $lane setup] [dict get $slacks $lane hold]]
  }
}
line ""
line "lane  rise at pin  fall at pin  high time   duty   array setup  array hold"
dict for {lane figures} $summary {
  dict with figures {
    line [format "%-4s %11.1f %12.1f %10.1f %6.2f%% %12.1f %11.1f" $lane $rise $fall $high \
      [expr {100.0 * $high / $period}] $array_setup_margin $array_hold_margin]
  }
}
line ""

# checks
dict for {lane figures} $summary {
  dict with figures {
    lassign $offset offset_min offset_max
    lassign $derated derated_min derated_max
    verdict [expr {$offset_min >= -$window && $offset_max <= $window}] [format \
      "lane %s window: offsets %.1f..%.1f ps from the lane clock's falling edge, within %.0f ps" \
      $lane $offset_min $offset_max $window]
    verdict [expr {$offset_min >= $lower && $offset_max <= $upper}] [format \
      "lane %s window with uncertainty: offsets %.1f..%.1f ps, within %.0f..+%.0f ps" \
      $lane $offset_min $offset_max $lower $upper]
    verdict [expr {$derated_min >= $lower && $derated_max <= $upper}] [format \
      "lane %s derated window: 0.95 D - 1.05 C >= %.0f ps (%.1f), 1.05 D - 0.95 C <= %.0f ps (%.1f), worst bit %d with %.1f ps" \
      $lane $lower $derated_min $upper $derated_max $worst_bit $margin]
    set timer [expr {min([dict get $slacks $lane setup], [dict get $slacks $lane hold])}]
    verdict [expr {abs($timer - $margin) <= 1.0}] [format \
      "lane %s timer agrees: worst slack %.1f ps against the derated margin %.1f ps, within 1 ps" $lane $timer $margin]
  }
}

set falls {}
dict for {lane figures} $summary {
  lappend falls [dict get $figures fall]
}
set falls [lsort -real $falls]
set spread [expr {[lindex $falls end] - [lindex $falls 0]}]
verdict [expr {$spread <= 120.0}] [format "lane clock spread: falls at the pins %.1f..%.1f ps, spread %.1f ps, within 120 ps" \
  [lindex $falls 0] [lindex $falls end] $spread]

dict for {lane figures} $summary {
  dict with figures {
    verdict [expr {$array_setup_margin > 0 && $array_hold_margin > 0}] [format \
      "lane %s duty cycle %.2f%%: the array keeps %.1f ps of setup and %.1f ps of hold" \
      $lane [expr {100.0 * $high / $period}] $array_setup_margin $array_hold_margin]
  }
}

line "Checks at $corner"
line ""
foreach text $verdicts {
  line $text
}
line ""
set seconds [expr {[clock seconds] - $start}]
if {$failed == 0 && $passed > 0} {
  line "PASS lane skew at $corner: $passed checks passed ($seconds s)"
} else {
  line "FAIL lane skew at $corner: $failed of [expr {$passed + $failed}] checks failed ($seconds s)"
}
close $channel
if {$failed > 0 || $passed == 0} {
  exit 1
}
