source [file join [file dirname [info script]] variant.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_box [$block getDieArea]
set core_box [$block getCoreArea]
set die_x1 [expr {[$die_box xMax] / double($dbu)}]
set die_y1 [expr {[$die_box yMax] / double($dbu)}]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_y0 [expr {[$core_box yMin] / double($dbu)}]
set core_x1 [expr {[$core_box xMax] / double($dbu)}]
set core_y1 [expr {[$core_box yMax] / double($dbu)}]

# RX columns on the west and east edges, four lane columns between them
set rx_width 6.0
set lanes {ie io qe qo}
set lane_width [expr {($core_x1 - $core_x0 - 2 * $rx_width) / [llength $lanes]}]
set lane_x0 [expr {$core_x0 + $rx_width}]

# bands from south to north
set south_strip 10.8
set north_strip 8.64

# Macro origins lie on a 0.432 um step in x (sites and M5 tracks) and a
# 2.16 um step in y (rows and the M4 tracks of the SRAM pins).
set x_step 0.432
set y_step 2.16

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Where a lane's register file of a stacked master goes, by its index in
# the lane: the first two in the west stack with pins east, the others in
# the east stack with pins west, the first of each stack at the bottom. The
# stack's upper file stands under the north strip, and the lower one on the
# y step below its foot.
proc stack_site {lane index width height} {
  foreach name {core_y1 lanes lane_x0 lane_width north_strip x_step y_step} {
    upvar 1 $name $name
  }
  set column_x0 [expr {$lane_x0 + [lsearch -exact $lanes $lane] * $lane_width}]
  set column_x1 [expr {$column_x0 + $lane_width}]
  set top [snap_down [expr {$core_y1 - $north_strip - $height}] $y_step]
  set y [expr {$index % 2 ? $top : [snap_down [expr {$top - $height}] $y_step]}]
  if {$index < 2} {
    return [list [snap_up $column_x0 $x_step] $y MY east]
  }
  return [list [snap_down [expr {$column_x1 - $width}] $x_step] $y R0 west]
}

# Where a lane's SRAM of a master goes, from its width and height in um:
# {x y orientation pin-side} with x and y its lower-left corner. The kit's
# SRAMs have their pins on the west edge, so R0 faces them west and MY east.
proc sram_site {lane master width height} {
  # the flow sources this file inside a procedure: the figures above are the caller's
  foreach name {core_x0 core_y0 core_x1 core_y1 die_x1 rx_width lanes lane_x0 lane_width north_strip x_step y_step} {
    upvar 1 $name $name
  }
  if {$master eq "fakeram_256x64"} {
    set y [snap_up [expr {$core_y0 + $::sram_south_strip}] $y_step]
  } else {
    set y [snap_down [expr {$core_y1 - $north_strip - $height}] $y_step]
  }
  if {$::sram_plan eq "columns"} {
    # The first and third lanes put their SRAMs against the east side of the
    # column with pins facing west, the others against the west side facing
    # east.
    set index [lsearch -exact $lanes $lane]
    set column_x0 [expr {$lane_x0 + $index * $lane_width}]
    set column_x1 [expr {$column_x0 + $lane_width}]
    if {[lindex {east west east west} $index] eq "east"} {
      return [list [snap_down [expr {$column_x1 - $width}] $x_step] $y R0 west]
    }
    return [list [snap_up $column_x0 $x_step] $y MY east]
  }
  lassign [dict get $::sram_anchors $lane] anchor orient
  set centre [expr {$die_x1 / 2.0}]
  switch -- $anchor {
    west_rx { set x [snap_up [expr {$core_x0 + $rx_width}] $x_step] }
    centre_west { set x [snap_down [expr {$centre - [dict get $::centre_channel $master] / 2.0 - $width}] $x_step] }
    centre_east { set x [snap_up [expr {$centre + [dict get $::centre_channel $master] / 2.0}] $x_step] }
    east_rx { set x [snap_down [expr {$core_x1 - $rx_width - $width}] $x_step] }
    default { error "unknown SRAM anchor $anchor" }
  }
  return [list $x $y $orient [expr {$orient eq "R0" ? "west" : "east"}]]
}
