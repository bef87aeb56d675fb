source [file join [file dirname [info script]] lanes.tcl]
set db [ord::get_db]
set block [ord::get_db_block]

# Each data bit's port buffer stands under its pin in the top row, its flop
# in one of the six rows below, since a flop is wider than the pin pitch, and
# its scan tap in one of the three rows below those. Every bit then has the
# same short wires, and the lane window is spent on the clock chain rather
# than on spread between bits.
# The cells are fixed in place (FIRM), because detailed placement would
# otherwise trade them away for wire length.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]
set top [expr {[$core yMax] - $row_height}]

# occupied stretches of each of the top rows, {x0 x1} in database units,
# and the orientation of each
set rows {}
set orients {}
for {set row 0} {$row < 11} {incr row} {
  dict set rows [expr {$top - $row * $row_height}] {}
}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {[dict exists $rows $y]} {
    dict set orients $y [$row getOrient]
  }
}
if {[dict size $orients] != [dict size $rows]} {
  utl::error FLW 957 "the top rows of the core are missing"
}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  dict for {y taken} $rows {
    if {[$box yMin] < $y + $row_height && [$box yMax] > $y} {
      dict lappend rows $y [list [$box xMin] [$box xMax]]
    }
  }
}

proc free_at {taken x0 x1} {
  foreach stretch $taken {
    if {$x0 < [lindex $stretch 1] && $x1 > [lindex $stretch 0]} {
      return 0
    }
  }
  return 1
}

# the nearest free sites to x in a row, searched outwards
proc slot {inst x y core site_width rows_name orients} {
  upvar $rows_name rows
  set width [[$inst getMaster] getWidth]
  set start [expr {[$core xMin] + round(($x - $width / 2.0 - [$core xMin]) / double($site_width)) * $site_width}]
  for {set step 0} {$step < 200} {incr step} {
    foreach x0 [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
      if {$x0 >= [$core xMin] && $x0 + $width <= [$core xMax] && [free_at [dict get $rows $y] $x0 [expr {$x0 + $width}]]} {
        $inst setOrient [dict get $orients $y]
        $inst setLocation $x0 $y
        $inst setPlacementStatus FIRM
        dict lappend rows $y [list $x0 [expr {$x0 + $width}]]
        return
      }
    }
  }
  utl::error FLW 956 "no free sites near [$inst getName]"
}

size_lane_outputs
set tap_master [$db findMaster BUFx2_ASAP7_75t_SL]
set moved 0
foreach lane $::lanes {
  for {set bit 0} {$bit < $::lane_bits} {incr bit} {
    set port "lane_${lane}_data\[$bit\]"
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set path [output_path $port]
    set flop [lindex $path 0]

    # The flop reaches the next scan input through a tap of its own, so
    # every lane flop drives the same load.
    set tap [odb::dbInst_create $block $tap_master scan_tap_${lane}_$bit]
    join_lane_region $lane $tap
    [$tap findITerm A] connect [[$flop findITerm QN] getNet]
    [$tap findITerm Y] connect [odb::dbNet_create $block scan_tap_${lane}_${bit}_net]

    if {[llength $path] != 2} {
      utl::error FLW 965 "lane_${lane}_data\[$bit\] is not driven by its flop through one port buffer"
    }
    slot [lindex $path end] $x $top $core $site_width rows $orients
    slot $flop $x [expr {$top - (1 + $bit % 6) * $row_height}] $core $site_width rows $orients
    slot $tap $x [expr {$top - (7 + $bit % 3) * $row_height}] $core $site_width rows $orients
    incr moved [expr {[llength $path] + 1}]
  }
}
keep_lane_outputs
global_connect
puts "lane outputs: $moved cells fixed under their pins"
