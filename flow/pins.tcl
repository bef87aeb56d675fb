source [file join [file dirname [info script]] columns.tcl]

proc place_row {names layer x_start x_end y} {
  set pitch [expr {($x_end - $x_start) / [llength $names]}]
  set index 0
  foreach name $names {
    set x [expr {$x_start + ($index + 0.5) * $pitch}]
    if {$name ne ""} {
      place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    }
    incr index
  }
}

proc place_column {names layer x y_start y_end} {
  set pitch [expr {($y_end - $y_start) / [llength $names]}]
  set index 0
  foreach name $names {
    set y [expr {$y_start + ($index + 0.5) * $pitch}]
    if {$name ne ""} {
      place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    }
    incr index
  }
}

proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# North, one lane over the middle of each column: unary cells, binary LSBs,
# sign, clock in the middle. The pins stand eight M5 tracks apart, so that
# the lane's flops under them, and the leaf net that clocks them, span about
# half the column; the leaf's wire is most of the spread between a lane's bits.
set lane_pin_pitch 0.384
set index 0
foreach lane $lanes {
  set names [concat [bus lane_${lane}_data 0 34] lane_${lane}_clk [bus lane_${lane}_data 35 69]]
  set centre [expr {$lane_x0 + ($index + 0.5) * $lane_width}]
  set half [expr {[llength $names] * $lane_pin_pitch / 2.0}]
  place_row $names M5 [expr {$centre - $half}] [expr {$centre + $half}] $die_y1
  incr index
}

# west and east, the pass-through bus in bit order from the south on M6, above the SRAMs
set rx_in_names [concat [bus rx_in 0 127] clk_rx [bus rx_in 128 255]]
set rx_out_names [concat [bus rx_out 0 127] {{}} [bus rx_out 128 255]]
place_column $rx_in_names M6 0 $core_y0 $core_y1
place_column $rx_out_names M6 $die_x1 $core_y0 $core_y1

# south, samples by lane west of clk_dac, register port east of it, scan at
# the east end. In the standard block they span the lane columns; where the
# droop SRAMs stand on the south edge, each group lies between the two droop
# SRAMs of its half, over the logic.
set centre [expr {$die_x1 / 2.0}]
set gap 2.0
if {$::sram_south_strip > 0.0} {
  set west_span [list $lane_x0 [expr {$centre - $gap}]]
  set east_end [expr {$core_x1 - $rx_width}]
  set east_start [expr {$centre + $gap}]
} else {
  set droop [[ord::get_db] findMaster fakeram_256x64]
  set droop_width [expr {[$droop getWidth] / double($dbu)}]
  set droop_height [expr {[$droop getHeight] / double($dbu)}]
  set edges {}
  foreach lane $lanes {
    lassign [sram_site $lane fakeram_256x64 $droop_width $droop_height] x
    lappend edges $x [expr {$x + $droop_width}]
  }
  set halo [expr {$::env(MACRO_ROWS_HALO_X) + $gap}]
  set west_span [list [expr {[lindex $edges 1] + $halo}] [expr {[lindex $edges 2] - $halo}]]
  set east_start [expr {[lindex $edges 5] + $halo}]
  set east_end [expr {[lindex $edges 6] - $halo}]
}
set samples [concat [bus s_axis_tdata 0 15] [bus s_axis_tdata 32 47] [bus s_axis_tdata 16 31] \
  [bus s_axis_tdata 48 63] s_axis_tvalid rst_dac_n]
place_row $samples M5 {*}$west_span 0
place_pin -pin_name clk_dac -layer M5 -location [list $centre 0] -force_to_die_boundary

set scan_ports [concat scan_en [bus scan_in 0 15] [bus scan_out 0 15]]
set scan_start [expr {$east_end - 0.6 * [llength $scan_ports]}]
set register_port [concat clk_cfg rst_cfg_n cfg_req cfg_we [bus cfg_addr 0 15] [bus cfg_wdata 0 31] \
  cfg_ack cfg_err [bus cfg_rdata 0 31]]
place_row $register_port M5 $east_start [expr {$scan_start - $gap}] 0
place_row $scan_ports M5 $scan_start $east_end 0

# every port must have been placed above
set unplaced {}
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 901 "ports without a pin: $unplaced"
}
