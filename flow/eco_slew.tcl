source [file join [file dirname [info script]] load_layout.tcl]

# Slew at SS is judged once more on the routed block with its wires
# extracted, since the repairs after the clock tree see wires estimated from
# placement. Sign-off judges slew on scan_en's tree too, which the modes
# hold constant, so the case analysis is taken off here. A driver whose net
# leaves a pin over 288 ps, nine tenths of the library's 320 ps, is sized up
# one step a round, in its own family and threshold, and the resized cells
# are legalized and routed again.
set ::clock_tree_built 1
read_sdc $::env(RFDAC_SDC)
unset_case_analysis [get_ports scan_en]
set_max_transition 288 [current_design]
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef [file rootname $::env(LAYOUT_REPORT)].spef
write_spef $spef
read_spef $spef

set block [ord::get_db_block]
set db [ord::get_db]

proc larger {master} {
  if {![regexp {^([A-Z][A-Z0-9]*?)x(\d+)(f?)_(ASAP7_75t_[LRS]+)$} $master -> kind size fast vt]} {
    return ""
  }
  foreach step {2 3 4 5 6 8 10 12 16} {
    foreach suffix {"" f} {
      set name "${kind}x${step}${suffix}_$vt"
      if {$step > $size && [[ord::get_db] findMaster $name] ne "NULL"} {
        return $name
      }
    }
  }
  return ""
}

# pins over the limit, by the instance that drives their net
proc slow_drivers {} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> name port limit slew slack]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $port] eq "NULL"} {
      utl::error FLW 968 "cannot find the pin $name/$port"
    }
    set net [[$inst findITerm $port] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [list $name/$port $slew $limit]
      }
    }
  }
  return $drivers
}

set channel [open $::env(LAYOUT_REPORT) w]
set changed {}
for {set round 1} {$round <= 4} {incr round} {
  set drivers [slow_drivers]
  if {[dict size $drivers] == 0} {
    break
  }
  dict for {name worst} $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set next [larger $master]
    lassign $worst pin slew limit
    if {$next eq "" || [$inst isDoNotTouch]} {
      puts $channel [format "round %d: %s (%s) cannot grow, %s at %.1f ps of %.1f" $round $name $master $pin $slew $limit]
      continue
    }
    $inst swapMaster [$db findMaster $next]
    lappend changed $inst
    puts $channel [format "round %d: %s %s to %s, %s at %.1f ps of %.1f" $round $name $master $next $pin $slew $limit]
  }
}
set left [slow_drivers]
puts $channel "[dict size $left] drivers left over the limit of 288 ps"
close $channel
if {[dict size $left] > 0} {
  utl::error FLW 966 "slew over 288 ps behind [join [dict keys $left] {, }]"
}

set changed [lsort -unique $changed]
if {[llength $changed] > 0} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  global_route -start_incremental
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  set markers [file rootname $::env(LAYOUT_REPORT)]_drc.rpt
  detailed_route -output_drc $markers -verbose 0
  if {[file size $markers] > 0} {
    utl::error FLW 967 "the rerouted drivers leave router violations, listed in $markers"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
}
write_db $::env(ECO_ODB)
