set ::env(LAYOUT_CORNERS) slow
source [file join [file dirname [info script]] load_layout.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)
set report [open $::env(LAYOUT_REPORT) w]

# func at SS with the start's extracted wires, which a change of threshold
# voltage leaves as they are
set ::clock_tree_built 1
read_sdc $::env(RFDAC_SDC)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef [file rootname $::env(LAYOUT_REPORT)].spef
write_spef $spef
read_spef $spef
file delete $spef
# the guard, with a little in hand for the wires extracted again afterwards
set setup_guard [expr {$::env(SETUP_GUARD_PS) + $::env(APPLY_MARGIN_PS)}]
set hold_floor $::env(HOLD_FLOOR_PS)
# a tenth of the flow's 288 ps in hand, for the wires routed again
set slew_limit [expr {0.9 * 288}]
puts $report [format "start: worst setup %.2f ps, worst hold %.2f ps at SS" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# the timer's output pins of each cell, by the cell's database name
array set outputs {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "output"} {
    lappend outputs([get_full_name [$pin instance]]) $pin
  }
}
proc output_pins {name} {
  set key [string map {\\ {}} $name]
  if {[info exists ::outputs($key)]} {
    return $::outputs($key)
  }
  return {}
}

proc slack {pins kind} {
  set worst 1e30
  foreach pin $pins {
    set value [get_property $pin slack_$kind]
    if {$value ne "" && $value ne "INF" && abs($value) < 1e20 && $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

# The cell, the cells that drive it and the cells that it drives. Paths
# through the cell must keep the guard; the neighbours' own paths must keep
# the guard or, where they had less, what they had.
proc neighbours {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend names [[$other getInst] getName]
      }
    }
  }
  return [lsort -unique $names]
}

# Slew is held below the flow's limit at SS on the cell's nets and on the
# nets of the cells that it drives, whose slew follows.
proc slew_ok {inst {depth 2}} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [string map {\\ {}} [$net getName]]]] {
      if {[get_property $pin slew_max] > $::slew_limit} {
        return 0
      }
    }
    if {$depth > 1} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && ![slew_ok [$other getInst] [expr {$depth - 1}]]} {
          return 0
        }
      }
    }
  }
  return 1
}

proc acceptable {inst before} {
  if {![slew_ok $inst]} {
    return 0
  }
  set own [output_pins [$inst getName]]
  if {[slack $own max] < $::setup_guard} {
    return 0
  }
  if {[slack $own min] < min($::hold_floor, [dict get $before own_hold])} {
    return 0
  }
  foreach {name setup hold} [dict get $before neighbours] {
    set pins [output_pins $name]
    if {[slack $pins max] < min($::setup_guard, $setup)} {
      return 0
    }
    if {[slack $pins min] < min($::hold_floor, $hold)} {
      return 0
    }
  }
  return 1
}

# A smaller cell keeps its place, the lower left corner that the DEF gives,
# where the swap would keep a mirrored cell's right edge.
proc swap {inst master location} {
  $inst swapMaster $master
  $inst setLocation {*}$location
}

# candidates in order, each with the masters to try, the least power first
set candidates {}
array set reroute {}
set channel [open $::env(RECOVER_CANDIDATES)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] name master choices setup rerouted
  lappend candidates [list $name $master [split $choices ,]]
  foreach choice [split $rerouted ,] {
    set reroute($name,$choice) 1
  }
}
close $channel
if {[llength $candidates] == 0} {
  utl::error FLW 970 "no candidate in $::env(RECOVER_CANDIDATES)"
}
set limit [expr {[info exists ::env(RECOVER_LIMIT)] ? $::env(RECOVER_LIMIT) : [llength $candidates]}]

set changes [open $::env(RECOVER_CHANGES) w]
puts $changes "instance\tfrom\tto\trouted"
set moved_pins {}
set changed 0
set tried 0
set started [clock milliseconds]
foreach candidate [lrange $candidates 0 [expr {$limit - 1}]] {
  lassign $candidate name master choices
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    utl::error FLW 971 "$name is not a $master in the start database"
  }
  incr tried
  set before [dict create own_hold [slack [output_pins $name] min] neighbours {}]
  foreach other [neighbours $inst] {
    set pins [output_pins $other]
    dict lappend before neighbours $other [slack $pins max] [slack $pins min]
  }
  set original [$inst getMaster]
  set location [$inst getLocation]
  set kept ""
  foreach choice $choices {
    swap $inst [$db findMaster $choice] $location
    if {[acceptable $inst $before]} {
      set kept $choice
      break
    }
  }
  if {$kept eq ""} {
    swap $inst $original $location
  } else {
    set routed [info exists reroute($name,$kept)]
    puts $changes "$name\t$master\t$kept\t$routed"
    if {$routed} {
      lappend moved_pins [list $inst $original [$inst getMaster] $location]
    }
    incr changed
  }
}
close $changes
puts $report [format "candidates tried %d, changed %d, in %.0f s" $tried $changed \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
puts $report [format "after: worst setup %.2f ps, worst hold %.2f ps at SS, start's wires" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Where the smaller master's pins lie elsewhere, the cell's nets are routed
# again. The router follows the edits made after it starts, so those cells
# go back to their first master for that moment. The new wires keep away
# from the clock wires, so that the clock trees keep their loads.
puts $report "cells whose nets are routed again [llength $moved_pins]"
if {[llength $moved_pins] > 0} {
  foreach entry $moved_pins {
    lassign $entry inst original smaller location
    swap $inst $original $location
  }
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
      utl::error FLW 972 "no layer $layer_name for a keep-out"
    }
    lappend keepouts [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
  }
  close $channel
  puts $report "keep-outs around the clock wires [llength $keepouts]"

  global_route -start_incremental
  set touched {}
  foreach entry $moved_pins {
    lassign $entry inst original smaller location
    swap $inst $smaller $location
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched $net
      }
    }
  }
  set rerouted {}
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
  }
  global_route -end_incremental
  set markers [file rootname $::env(LAYOUT_REPORT)]_drc.rpt
  detailed_route -output_drc $markers -verbose 0

  # A keep-out that blocks a pin's access is lifted where the router met
  # it, and the router runs again.
  set lifted 0
  for {set attempt 0} {$attempt < 3 && [file exists $markers] && [file size $markers] > 0} {incr attempt} {
    set channel [open $markers]
    set text [read $channel]
    close $channel
    set margin [expr {[$block getDbUnitsPerMicron] / 2}]
    set units [$block getDbUnitsPerMicron]
    foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
      set box [list [expr {round($x0 * $units) - $margin}] [expr {round($y0 * $units) - $margin}] \
        [expr {round($x1 * $units) + $margin}] [expr {round($y1 * $units) + $margin}]]
      set kept {}
      foreach keepout $keepouts {
        set shape [$keepout getBBox]
        if {[$shape xMin] < [lindex $box 2] && [lindex $box 0] < [$shape xMax] \
          && [$shape yMin] < [lindex $box 3] && [lindex $box 1] < [$shape yMax]} {
          odb::dbObstruction_destroy $keepout
          incr lifted
        } else {
          lappend kept $keepout
        }
      }
      set keepouts $kept
    }
    detailed_route -output_drc $markers -verbose 0
  }
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
  puts $report "keep-outs lifted where the router met them $lifted"
  puts $report "nets routed again [llength $rerouted]"
  if {[file exists $markers] && [file size $markers] > 0} {
    close $report
    utl::error FLW 973 "routing again leaves violations, listed in $markers"
  }
}

# the sites that smaller cells left are filled
filler_placement -prefix ${prefix}_FILL_ $::env(FILL_CELLS)
global_connect
check_placement
close $report
write_db $::env(RECOVER_ODB)
