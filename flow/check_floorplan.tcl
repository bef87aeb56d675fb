set passed 0
set failed 0

proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  if {$::failed > 0 || $::passed == 0} {
    exit 1
  }
  exit 0
}

proc stop {name detail} {
  verdict $name 0 $detail
  finish
}

proc some {items} {
  set shown [lrange $items 0 4]
  if {[llength $items] > 5} {
    lappend shown "and [expr {[llength $items] - 5}] more"
  }
  return [join $shown ", "]
}

# inputs
foreach name {CHECK_DEF CHECK_LEFS FLOW_CONFIG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop inputs "$name is not set"
  }
}
foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_DEF) $::env(FLOW_CONFIG)] {
  if {![file readable $file]} {
    stop inputs "cannot read $file"
  }
}

# the variant's floorplan targets
source [file join [file dirname [info script]] variant.tcl]
puts "variant $::variant"

# flow settings
set settings [dict create]
set channel [open $::env(FLOW_CONFIG)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $channel
foreach key {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MAX_ROUTING_LAYER} {
  if {![dict exists $settings $key]} {
    stop settings "$::env(FLOW_CONFIG) does not set $key"
  }
}

foreach lef $::env(CHECK_LEFS) {
  if {[catch {read_lef $lef} message]} {
    stop inputs "reading $lef: $message"
  }
}
if {[catch {read_def $::env(CHECK_DEF)} message]} {
  stop inputs "reading $::env(CHECK_DEF): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0 || [llength [$block getBTerms]] == 0} {
  stop inputs "$::env(CHECK_DEF) holds no placed design"
}

set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
if {[$die xMin] != 0 || [$die yMin] != 0 || $die_x1 <= 0 || $core_x1 <= $core_x0} {
  stop outline "die or core missing from $::env(CHECK_DEF)"
}

# outline and utilization
set ratio [expr {$die_x1 / $die_y1}]
verdict outline [expr {abs($ratio - 1.6) <= 0.016}] \
  [format "die %.3f x %.3f um, %.3f:1 with the long side north (1.6:1 wanted)" $die_x1 $die_y1 $ratio]

set cell_area 0.0
set macro_area 0.0
set macros {}
# fillers, which a final layout holds, are free area
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_size [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_size}]
lassign $::utilization_range low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of %.1f um2 (cells %.1f um2, macros %.1f um2), %.0f to %.0f%% wanted" \
    $utilization $core_size $cell_area $macro_area $low $high]

# columns
set rx_width 6.0
set lanes {ie io qe qo}
set lane_width [expr {($core_x1 - $core_x0 - 2 * $rx_width) / [llength $lanes]}]
set lane_x0 [expr {$core_x0 + $rx_width}]

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set intruders {}
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  if {$x0 < $core_x0 + $rx_width || $x1 > $core_x1 - $rx_width} {
    lappend intruders [$inst getName]
  }
}
verdict "rx columns" [expr {[llength $macros] > 0 && [llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "macros within $rx_width um of the west or east core edge: [some $intruders]" : \
    "[llength $macros] macros, none within $rx_width um of the west and east core edges"}]

# SRAM sides, channels and orientation
proc lane_of {inst} {
  set words [regexp -all -inline {[A-Za-z0-9]+} [$inst getName]]
  set found {}
  foreach lane $::lanes {
    if {[lsearch -exact $words $lane] >= 0} {
      lappend found $lane
    }
  }
  return $found
}

# which edge of a macro its signal pins lie on
proc pin_edge {inst} {
  lassign [box_of $inst] x0 y0 x1 y1
  set pin_x0 $x1
  set pin_x1 $x0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set pin_x0 [expr {min($pin_x0, [um [$box xMin]])}]
    set pin_x1 [expr {max($pin_x1, [um [$box xMax]])}]
  }
  set middle [expr {($x0 + $x1) / 2.0}]
  if {$pin_x1 <= $middle} {
    return west
  } elseif {$pin_x0 >= $middle} {
    return east
  }
  return none
}

# compact plan: the line a lane's SRAMs stand against, and on which side of them
set north_strip 8.64
proc anchor_line {lane master} {
  lassign [dict get $::sram_anchors $lane] anchor
  set centre [expr {$::die_x1 / 2.0}]
  set channel [dict get $::centre_channel $master]
  switch -- $anchor {
    west_rx { return [list [expr {$::core_x0 + $::rx_width}] west] }
    centre_west { return [list [expr {$centre - $channel / 2.0}] east] }
    centre_east { return [list [expr {$centre + $channel / 2.0}] west] }
    east_rx { return [list [expr {$::core_x1 - $::rx_width}] east] }
  }
  error "unknown SRAM anchor $anchor"
}

# Free width beside a macro on one side, up to the next macro level with it
# or the RX column, halved where that macro's pins face the same gap.
proc room_beside {inst side} {
  lassign [box_of $inst] x0 y0 x1 y1
  set limit [expr {$side eq "east" ? $::core_x1 - $::rx_width : $::core_x0 + $::rx_width}]
  set facing "NULL"
  foreach other $::macros {
    lassign [box_of $other] ox0 oy0 ox1 oy1
    if {$other eq $inst || $oy1 <= $y0 || $oy0 >= $y1} {
      continue
    }
    if {$side eq "east" && $ox0 >= $x1 && $ox0 < $limit} {
      set limit $ox0
      set facing $other
    } elseif {$side eq "west" && $ox1 <= $x0 && $ox1 > $limit} {
      set limit $ox1
      set facing $other
    }
  }
  set room [expr {$side eq "east" ? $limit - $x1 : $x0 - $limit}]
  if {$facing ne "NULL" && [pin_edge $facing] eq ($side eq "east" ? "west" : "east")} {
    set room [expr {$room / 2.0}]
  }
  return $room
}

set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set side_faults {}
set orient_faults {}
set halo_faults {}
set stack_faults {}
set placed_srams 0
set placed_files 0
set wanted_srams 0
set wanted_files 0
set index 0
foreach lane $lanes {
  set column_x0 [expr {$lane_x0 + $index * $lane_width}]
  set column_x1 [expr {$column_x0 + $lane_width}]
  foreach master $::macro_masters {
    set count 1
    if {[dict exists $::lane_macro_count $master]} {
      set count [dict get $::lane_macro_count $master]
    }
    set stacked [expr {[lsearch -exact $::stacked_masters $master] >= 0}]
    incr [expr {$stacked ? "wanted_files" : "wanted_srams"}] $count
    set found {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq $master && [lane_of $inst] eq $lane} {
        lappend found $inst
      }
    }
    if {[llength $found] != $count} {
      lappend [expr {$stacked ? "stack_faults" : "side_faults"}] "lane $lane has [llength $found] $master, not $count"
      continue
    }
    set stack_tops {}
    foreach inst $found {
      set name [$inst getName]
      lassign [box_of $inst] x0 y0 x1 y1
      if {$stacked} {
        # against one side of the column, pins towards the other stack
        incr placed_files
        set west_gap [expr {$x0 - $column_x0}]
        set east_gap [expr {$column_x1 - $x1}]
        set back [expr {$west_gap < $east_gap ? "west" : "east"}]
        set logic [expr {$back eq "west" ? "east" : "west"}]
        set room [room_beside $inst $logic]
        dict lappend stack_tops $back $y1
        if {min($west_gap, $east_gap) < -0.001 || min($west_gap, $east_gap) > 1.0 || $room < $::pin_edge_room} {
          lappend stack_faults [format "%s %.2f um from the %s side of column %s, %.2f um of room to the %s" \
            $name [expr {min($west_gap, $east_gap)}] $back $lane $room $logic]
        }
      } elseif {$::sram_plan eq "columns"} {
        incr placed_srams
        set west_gap [expr {$x0 - $column_x0}]
        set east_gap [expr {$column_x1 - $x1}]
        set channel [expr {max($west_gap, $east_gap)}]
        if {min($west_gap, $east_gap) < -0.001 || min($west_gap, $east_gap) > 1.0 || $channel < 14.0} {
          lappend side_faults [format "%s %.2f um from the west side and %.2f um from the east side of column %s" \
            $name $west_gap $east_gap $lane]
        }
        set logic [expr {$west_gap > $east_gap ? "west" : "east"}]
      } else {
        # against its anchor line, in its band, with the logic on the far side
        incr placed_srams
        lassign [anchor_line $lane $master] line back
        set gap [expr {$back eq "west" ? $x0 - $line : $line - $x1}]
        set logic [expr {$back eq "west" ? "east" : "west"}]
        set room [room_beside $inst $logic]
        if {$master eq "fakeram_256x64"} {
          set band_gap [expr {$y0 - $core_y0}]
        } else {
          set band_gap [expr {$core_y1 - $north_strip - $y1}]
        }
        if {$gap < -0.001 || $gap > 1.0 || $band_gap < -0.001 || $band_gap > 2.16 || $room < $::pin_edge_room} {
          lappend side_faults [format "%s %.2f um from its %s anchor, %.2f um from its band's edge, %.2f um of room to the %s" \
            $name $gap $back $band_gap $room $logic]
        }
      }
      set edge [pin_edge $inst]
      if {$edge ne $logic} {
        lappend orient_faults "$name [$inst getOrient] has its pins $edge, its logic lies $logic"
      }

      # rows stop short of the macro, and hold buffers get a strip on the logic side
      set keep_x0 [expr {$x0 - $halo_x + 0.001}]
      set keep_x1 [expr {$x1 + $halo_x - 0.001}]
      set keep_y0 [expr {$y0 - $halo_y + 0.001}]
      set keep_y1 [expr {$y1 + $halo_y - 0.001}]
      foreach row [$block getRows] {
        set box [$row getBBox]
        if {[um [$box xMax]] > $keep_x0 && [um [$box xMin]] < $keep_x1
            && [um [$box yMax]] > $keep_y0 && [um [$box yMin]] < $keep_y1} {
          lappend halo_faults "row [$row getName] inside the halo of $name"
          break
        }
      }
      set logic_x [expr {$logic eq "west" ? $x0 : $x1}]
      set strip 0
      foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set near [expr {$logic eq "west" ? $logic_x - [um [$box xMax]] : [um [$box xMin]] - $logic_x}]
        if {$near >= 0.0 && $near <= $halo_x + 1.0 && [um [$box yMin]] < $y1 && [um [$box yMax]] > $y0} {
          set strip 1
        }
      }
      if {!$strip} {
        lappend halo_faults "no placement blockage between $name and its lane's logic"
      }
    }

    # each stack rises to the north strip
    dict for {back tops} $stack_tops {
      set gap [expr {$core_y1 - $north_strip - [tcl::mathfunc::max {*}$tops]}]
      if {$gap < -0.001 || $gap > 2.16} {
        lappend stack_faults [format "the %s stack of %s in lane %s ends %.2f um below the north strip" \
          $back $master $lane $gap]
      }
    }
  }
  incr index
}
set wanted [expr {$wanted_srams + $wanted_files}]
set placed [expr {$placed_srams + $placed_files}]
if {$::sram_plan eq "columns"} {
  verdict "sram columns" [expr {$placed_srams == $wanted_srams && [llength $side_faults] == 0}] \
    [expr {[llength $side_faults] ? [some $side_faults] : \
      [format "%d SRAMs, each against one side of its %.2f um lane column with 14 um or more beside it" \
        $placed_srams $lane_width]}]
} else {
  verdict "sram anchors" [expr {$placed_srams == $wanted_srams && [llength $side_faults] == 0}] \
    [expr {[llength $side_faults] ? [some $side_faults] : \
      "$placed_srams SRAMs, each against its anchor in its band, with $::pin_edge_room um or more of room for its pin edge"}]
}
if {$wanted_files > 0} {
  verdict "register-file stacks" [expr {$placed_files == $wanted_files && [llength $stack_faults] == 0}] \
    [expr {[llength $stack_faults] ? [some $stack_faults] : \
      "$placed_files register files in stacks against the sides of their lane columns, up to the north strip, with $::pin_edge_room um or more of room for each pin edge"}]
}
verdict "macro orientation" [expr {$placed == $wanted && [llength $orient_faults] == 0}] \
  [expr {[llength $orient_faults] ? [some $orient_faults] : "every macro has its pin edge towards its lane's logic"}]
verdict halos [expr {$placed == $wanted && $halo_x > 0 && $halo_y > 0 && [llength $halo_faults] == 0}] \
  [expr {[llength $halo_faults] ? [some $halo_faults] : \
    "rows keep $halo_x by $halo_y um from every macro, and a placement blockage runs along each side facing the logic"}]

# pins
proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set edges [dict create north {} south {} west {} east {}]
set positions [dict create]
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box "NULL"
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set box [$bpin getBBox]
    }
  }
  if {$box eq "NULL"} {
    lappend unplaced [$bterm getName]
    continue
  }
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    lappend unplaced [$bterm getName]
    continue
  }
  dict lappend edges $edge [list [$bterm getName] $x $y]
  dict set positions [$bterm getName] [list $edge $x $y]
}
verdict "pins placed" [expr {[dict size $positions] > 0 && [llength $unplaced] == 0}] \
  [expr {[llength $unplaced] ? "off the die edge: [some $unplaced]" : "[dict size $positions] signal pins on the die edge"}]

proc order {edge axis} {
  set index [expr {$axis eq "x" ? 1 : 2}]
  return [lmap pin [lsort -real -index $index [dict get $::edges $edge]] {lindex $pin 0}]
}

proc compare_order {name found wanted} {
  set faults {}
  if {[llength $found] != [llength $wanted]} {
    lappend faults "[llength $found] pins where [llength $wanted] are wanted"
  }
  foreach have $found want $wanted {
    if {$have ne $want} {
      lappend faults "$have where $want belongs"
    }
  }
  verdict $name [expr {[llength $wanted] > 0 && [llength $faults] == 0}] \
    [expr {[llength $faults] ? [some $faults] : "[llength $wanted] pins in order"}]
}

set north {}
foreach lane $lanes {
  lappend north {*}[bus lane_${lane}_data 0 34] lane_${lane}_clk {*}[bus lane_${lane}_data 35 69]
}
compare_order "north pin order" [order north x] $north

set rx_in [bus rx_in 0 255]
compare_order "west pin order" [order west y] [concat [lrange $rx_in 0 127] clk_rx [lrange $rx_in 128 end]]
compare_order "east pin order" [order east y] [bus rx_out 0 255]

set misaligned {}
for {set bit 0} {$bit < 256} {incr bit} {
  if {![dict exists $positions "rx_in\[$bit\]"] || ![dict exists $positions "rx_out\[$bit\]"]} {
    lappend misaligned "rx bit $bit"
  } elseif {abs([lindex [dict get $positions "rx_in\[$bit\]"] 2] - [lindex [dict get $positions "rx_out\[$bit\]"] 2]) > 0.01} {
    lappend misaligned "rx_out\[$bit\]"
  }
}
verdict "east pin rows" [expr {[llength $misaligned] == 0}] \
  [expr {[llength $misaligned] ? "not level with its rx_in bit: [some $misaligned]" : "each rx_out bit level with its rx_in bit"}]

# south edge order
proc south_group {name} {
  if {[string match s_axis_* $name]} {
    return samples
  } elseif {[string match cfg_* $name] || $name in {clk_cfg rst_cfg_n}} {
    return register
  } elseif {[string match scan_* $name]} {
    return scan
  } elseif {$name in {clk_dac rst_dac_n}} {
    return dac
  }
  return ""
}

set south_faults {}
set groups [dict create samples {} register {} scan {} dac {}]
foreach name [dict keys $positions] {
  set group [south_group $name]
  if {$group eq ""} {
    continue
  }
  lassign [dict get $positions $name] edge x
  if {$edge ne "south"} {
    lappend south_faults "$name on the $edge edge"
  } else {
    dict lappend groups $group $x
  }
}
set centre_x [expr {$die_x1 / 2.0}]
if {![dict exists $positions clk_dac] || [lindex [dict get $positions clk_dac] 0] ne "south"} {
  lappend south_faults "clk_dac is not on the south edge"
} elseif {abs([lindex [dict get $positions clk_dac] 1] - $centre_x) > 0.5} {
  lappend south_faults [format "clk_dac at %.2f um, the centre is %.2f um" \
    [lindex [dict get $positions clk_dac] 1] $centre_x]
}
foreach group {samples register scan} {
  if {[llength [dict get $groups $group]] == 0} {
    lappend south_faults "no $group pins on the south edge"
  }
}
if {![llength $south_faults]} {
  set samples [dict get $groups samples]
  set register [dict get $groups register]
  set scan [dict get $groups scan]
  if {[tcl::mathfunc::max {*}$samples] >= $centre_x} {
    lappend south_faults "s_axis pins east of clk_dac"
  }
  if {[tcl::mathfunc::min {*}$register] <= $centre_x} {
    lappend south_faults "register port pins west of clk_dac"
  }
  if {[tcl::mathfunc::min {*}$scan] <= [tcl::mathfunc::max {*}[concat $samples $register [dict get $groups dac]]]} {
    lappend south_faults "scan pins not at the east end"
  }
}
verdict "south pin order" [expr {[llength $south_faults] == 0}] \
  [expr {[llength $south_faults] ? [some $south_faults] : \
    "s_axis west of clk_dac at the centre, the register port east of it, scan at the east end"}]

# layers
set tech [[ord::get_db] getTech]
set top_signal [dict get $settings MAX_ROUTING_LAYER]
set top_layer [$tech findLayer $top_signal]
set layer_faults {}
if {$top_signal ne "M7" || $top_layer eq "NULL"} {
  lappend layer_faults "MAX_ROUTING_LAYER is $top_signal, signals are planned on M1 to M7"
} else {
  set top_level [$top_layer getRoutingLevel]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend layer_faults "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL" || ![$net isSpecial]} {
    lappend layer_faults "no special net $supply"
    continue
  }
  set stripes [dict create]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        dict incr stripes [[$box getTechLayer] getName]
      }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $stripes $layer]} {
      lappend layer_faults "$supply has no $layer straps"
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $pin_layers] ne "M9"} {
    lappend layer_faults "$supply pins on {[lsort -unique $pin_layers]}, M9 wanted"
  }
}
verdict "routing layers" [expr {[llength $layer_faults] == 0}] \
  [expr {[llength $layer_faults] ? [some $layer_faults] : \
    "signals up to $top_signal with their pins below it, supply straps on M8 and M9 with M9 pins"}]

# scan
proc is_buffer {master} {
  return [regexp {^(BUF|HB)} [$master getName]]
}

proc is_inverter {master} {
  return [regexp {^INV} [$master getName]]
}

# the port that drives a net through buffers and inverters, with the count of inversions
proc source_port {net} {
  if {[info exists ::sources($net)]} {
    return $::sources($net)
  }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set found [list [$bterm getName] 0]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![is_buffer $master] && ![is_inverter $master]} {
      break
    }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set upstream [source_port [$input getNet]]
        if {[llength $upstream] == 2} {
          set found [list [lindex $upstream 0] [expr {[lindex $upstream 1] + [is_inverter $master]}]]
        }
      }
    }
  }
  set ::sources($net) $found
  return $found
}

proc driven_by {iterm port} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set source [source_port $net]
  return [expr {[lindex $source 0] eq $port && [lindex $source 1] % 2 == 0}]
}

set scan_flops 0
set reset_flops 0
set plain_flops {}
set unreached {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
    if {![driven_by [$inst findITerm SE] scan_en]} {
      lappend unreached [$inst getName]
    }
  } elseif {[regexp {^(DFF|ASYNC_DFF)} $master]} {
    set synchronizer 0
    foreach pin {RESETN SETN} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && ([driven_by $iterm rst_dac_n] || [driven_by $iterm rst_cfg_n])} {
        set synchronizer 1
      }
    }
    if {$synchronizer} {
      incr reset_flops
    } else {
      lappend plain_flops "[$inst getName] ($master)"
    }
  }
}
verdict "scan flops" [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] \
  [expr {[llength $plain_flops] ? "not scan flops: [some $plain_flops]" : \
    "$scan_flops scan flops, and $reset_flops reset synchronizer flops outside scan"}]
verdict "scan enable" [expr {$scan_flops > 0 && [llength $unreached] == 0}] \
  [expr {[llength $unreached] ? "SE not driven by scan_en: [some $unreached]" : \
    "scan_en reaches SE of all $scan_flops scan flops through buffers"}]

finish
