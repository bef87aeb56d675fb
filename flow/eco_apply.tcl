source [file join [file dirname [info script]] load_layout.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)
set report [open $::env(LAYOUT_REPORT) w]

# the endpoints whose next state changed, and the gates of their new fan-in
# cones as the new synthesis made them
set new_cells {}
set ends {}
set channel [open $::env(ECO_PATCH)]
foreach line [split [read $channel] "\n"] {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    cell {
      lappend new_cells [lrange $fields 1 end]
    }
    end {
      lappend ends [lrange $fields 1 end]
    }
  }
}
close $channel
if {[llength $new_cells] == 0 || [llength $ends] == 0} {
  utl::error FLW 980 "the patch $::env(ECO_PATCH) holds no cell or no endpoint"
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# a cell whose every output reaches no pin and no port
proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0)} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# the pins that a net reaches through buffers, as INSTANCE/PIN or port names
proc sinks_of {net} {
  set sinks {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
      lappend sinks {*}[sinks_of [output_net $inst]]
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend sinks "port:[$bterm getName]"
  }
  return $sinks
}

# whether every pin that a net reaches through buffers is one of the given
proc serves_only {net pins} {
  foreach sink [sinks_of $net] {
    if {[lsearch -exact $pins $sink] < 0} {
      return 0
    }
  }
  return 1
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# cells that drive nothing already in the release are left as they are
array set idle_before {}
array set released {}
foreach inst [$block getInsts] {
  set released([$inst getName]) 1
  if {[drives_nothing $inst]} {
    set idle_before([$inst getName]) 1
  }
}

# The new wires keep away from the clock wires, so that the clock trees keep
# their loads. The keep-outs stand only while the ECO is routed.
set keepouts {}
set tech [$db getTech]
set channel [open $::env(ECO_KEEPOUT)]
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line "\t"] layer_name x0 y0 x1 y1
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    utl::error FLW 986 "no layer $layer_name for a keep-out"
  }
  lappend keepouts [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
}
close $channel
puts $report "keep-outs around the clock wires [llength $keepouts]"

# The router follows every edit from here on and routes again what they touch.
global_route -start_incremental

# new nets of the patch
set touched {}
foreach cell $new_cells {
  foreach connection [lindex $cell 2] {
    lassign [split $connection "="] pin net
    if {[string match "net:*" $net]} {
      set name [string range $net 4 end]
      if {[$block findNet $name] eq "NULL"} {
        set created [odb::dbNet_create $block $name]
        $created setSigType SIGNAL
        lappend touched $created
      }
    }
  }
}

# Each endpoint goes over to its new net at the highest point of its old
# buffer tree that leads only to endpoints of that same new net, so that the
# hold buffers in front of registers and macro pins are kept.
set endpoints_of [dict create]
foreach end $ends {
  lassign $end instance pin net
  dict lappend endpoints_of $net "$instance/$pin"
}
set moved 0
foreach end $ends {
  lassign $end instance pin net
  set inst [$block findInst $instance]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    utl::error FLW 981 "no pin $instance/$pin in the released block"
  }
  set iterm [$inst findITerm $pin]
  set mine [dict get $endpoints_of $net]
  set head [$iterm getNet]
  while {1} {
    set driver [driver_of $head]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set upper [input_net [$driver getInst]]
    if {![serves_only $upper $mine]} {
      break
    }
    set head $upper
  }
  set target [$block findNet [string range $net 4 end]]
  if {$head eq $target} {
    continue
  }

  # A net that also serves unchanged pins keeps them, and only the endpoint
  # itself moves.
  set loads [list $iterm]
  if {[serves_only $head $mine]} {
    set loads [loads_of $head]
  }
  foreach load $loads {
    $load disconnect
    $load connect $target
    incr moved
  }
  lappend touched $head
}
puts $report "endpoints [llength $ends], loads moved to new nets $moved"

# new cells, first at the middle of the pins that they serve
set cells_on [dict create]
foreach cell $new_cells {
  foreach connection [lindex $cell 2] {
    lassign [split $connection "="] pin net
    dict lappend cells_on $net [lindex $cell 0]
  }
}
set placed_at [dict create]
set created_insts {}
foreach cell $new_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 982 "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend created_insts $inst
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach cell $new_cells {
    lassign $cell name master_name connections
    set points {}
    foreach connection $connections {
      lassign [split $connection "="] pin net
      if {[string match "net:*" $net]} {
        foreach other [[$block findNet [string range $net 4 end]] getITerms] {
          lappend points [center [$other getInst]]
        }
        foreach other [dict get $cells_on $net] {
          if {$other ne $name && [dict exists $placed_at $other]} {
            lappend points [dict get $placed_at $other]
          }
        }
      } elseif {[string match "start:*" $net]} {
        set start [$block findInst [lindex [split [string range $net 6 end] ":"] 0]]
        lappend points [center $start]
      }
    }
    if {[llength $points] > 0} {
      set x 0
      set y 0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      dict set placed_at $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
}

# Inputs from a register take the copy of its output, through the buffers
# that already carry it, whose driver lies nearest.
proc copies_of {net} {
  set copies [list $net]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]] && ![$inst isDoNotTouch] && [output_net $inst] ne "NULL"} {
      lappend copies {*}[copies_of [output_net $inst]]
    }
  }
  return $copies
}

proc nearest_copy {copies x y} {
  set best ""
  set best_distance 0
  foreach copy $copies {
    lassign [center [[driver_of $copy] getInst]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  return $best
}

foreach cell $new_cells {
  lassign $cell name master_name connections
  set inst [$block findInst $name]
  lassign [dict get $placed_at $name] x y
  foreach connection $connections {
    lassign [split $connection "="] pin net
    set iterm [$inst findITerm $pin]
    if {[string match "net:*" $net]} {
      $iterm connect [$block findNet [string range $net 4 end]]
    } elseif {[string match "start:*" $net]} {
      lassign [split [string range $net 6 end] ":"] start_name start_pin
      set start [$block findInst $start_name]
      if {$start eq "NULL" || [$start findITerm $start_pin] eq "NULL"} {
        utl::error FLW 983 "no start pin $start_name/$start_pin in the released block"
      }
      set best [nearest_copy [copies_of [[$start findITerm $start_pin] getNet]] $x $y]
      $iterm connect $best
      lappend touched $best
    } elseif {[string match "port:*" $net]} {
      # An input port meets its port buffer before any logic, so the gate
      # takes the nearest copy behind that buffer.
      set bterm [$block findBTerm [string range $net 5 end]]
      if {$bterm eq "NULL"} {
        utl::error FLW 985 "no port [string range $net 5 end] in the released block"
      }
      set buffered [lrange [copies_of [$bterm getNet]] 1 end]
      if {[llength $buffered] == 0} {
        utl::error FLW 986 "port [$bterm getName] has no port buffer"
      }
      set best [nearest_copy $buffered $x $y]
      $iterm connect $best
      lappend touched $best
    } else {
      utl::error FLW 984 "cannot connect $name/$pin to $net"
    }
  }
}

# gates that now drive nothing, and the nets that only they used
set removed {}
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    if {[info exists idle_before([$inst getName])] || [$inst isDoNotTouch]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(DFF|SDF|DLL|DHL|ICG|TAP|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {[drives_nothing $inst]} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend nets [$iterm getNet]
      }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        set touched [lsearch -all -inline -not -exact $touched $net]
        odb::dbNet_destroy $net
      } else {
        lappend touched $net
      }
    }
  }
}
foreach line $removed {
  puts $report "removed $line"
}
puts $report "cells added [llength $new_cells], removed [llength $removed]"

# The new cells start at the middle of the pins that they serve. Only the
# fillers around them give way, and every other cell is locked while the new
# ones are legalized.
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set bucket [expr {12 * $row_height}]
array set fillers_near {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [center $inst] cx cy
    lappend fillers_near([expr {$cx / $bucket}],[expr {$cy / $bucket}]) $inst
  }
}
set gave_way 0

proc legalize {insts} {
  global fillers_near bucket row_height gave_way block
  foreach inst $insts {
    lassign [center $inst] x y
    set width [[$inst getMaster] getWidth]
    set bx [expr {$x / $bucket}]
    set by [expr {$y / $bucket}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$bx + $dx}],[expr {$by + $dy}]
        if {![info exists fillers_near($key)]} {
          continue
        }
        set kept {}
        foreach filler $fillers_near($key) {
          lassign [center $filler] cx cy
          if {abs($cx - $x) <= $width + 10 * $row_height && abs($cy - $y) <= 3.5 * $row_height} {
            incr gave_way
            odb::dbInst_destroy $filler
          } else {
            lappend kept $filler
          }
        }
        set fillers_near($key) $kept
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $insts $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set target [dict create]
foreach inst $created_insts {
  lassign [dict get $placed_at [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - $row_height / 2}]
  $inst setPlacementStatus PLACED
  dict set target [$inst getName] [list $x $y]
}
legalize $created_insts

# Synthesis sized the new cones for ideal wires, so the new nets get the
# electrical and timing repair that the flow gives every net, at both
# corners, on their placed wires. Slew and capacitance keep a tenth in hand
# for the routed wires, and the electrical repair runs again after the hold
# repair, which may size gates down. Every cell and net of the release is
# held as it is meanwhile, so that only the new cones change.
set originals {}
set held_nets {}
foreach inst [$block getInsts] {
  if {[info exists released([$inst getName])] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend originals $inst
  }
}
set touched_names {}
foreach net $touched {
  lappend touched_names [$net getName]
}
set touched_names [lsort $touched_names]
foreach net [$block getNets] {
  if {[lsearch -exact -sorted $touched_names [$net getName]] < 0 && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set ::clock_tree_built 1
read_sdc $::env(RFDAC_SDC)
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -hold -hold_margin $::env(HOLD_MARGIN_PS) -allow_setup_violations
repair_design -slew_margin 10 -cap_margin 10
foreach inst $originals {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# the repair's buffers are legalized in the same way
set created_insts {}
foreach inst [$block getInsts] {
  if {![info exists released([$inst getName])]} {
    lappend created_insts $inst
    if {![dict exists $target [$inst getName]]} {
      dict set target [$inst getName] [center $inst]
    }
  }
}
legalize $created_insts
check_placement -verbose
puts $report "cells after repair [llength $created_insts]"
puts $report "fillers removed around the new cells $gave_way"
foreach inst $created_insts {
  lassign [dict get $target [$inst getName]] x y
  lassign [center $inst] cx cy
  puts $report [format "placed %s %s at (%.2f, %.2f), %.2f um from its target" [$inst getName] \
    [[$inst getMaster] getName] [expr {$cx / 1000.0}] [expr {$cy / 1000.0}] [expr {(abs($cx - $x) + abs($cy - $y)) / 1000.0}]]
}

# Only the touched nets are routed again. The timing repair may rebuild
# the logic of a new cone and so take some of them away: those are found
# again by name, and the nets of the cells that it made are on the new cells.
set rerouted {}
set touched {}
foreach name $touched_names {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend touched $net
  }
}
foreach inst $created_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched [$iterm getNet]
    }
  }
}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
global_route -end_incremental
set markers [file rootname $::env(LAYOUT_REPORT)]_drc.rpt
detailed_route -output_drc $markers -verbose 0
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
puts $report "nets routed again [llength $rerouted]: [join [lsort $rerouted] { }]"
if {[file exists $markers] && [file size $markers] > 0} {
  close $report
  utl::error FLW 985 "the ECO leaves router violations, listed in $markers"
}
set antenna_report [file rootname $::env(LAYOUT_REPORT)]_antenna.rpt
set antenna_nets [check_antennas -report_file $antenna_report]
puts $report "antenna violations $antenna_nets"

filler_placement -prefix ${prefix}_FILL_ $::env(FILL_CELLS)
global_connect
close $report
write_db $::env(ECO_ODB)
