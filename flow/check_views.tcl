set start [clock seconds]

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return [string trim $::env($name)]
}

proc need_files {files} {
  foreach file $files {
    if {![file readable $file] || [file size $file] == 0} {
      error "cannot read $file"
    }
  }
}

set part [setting CHECK_PART]
set top [setting CHECK_TOP]
set channel [open [setting CHECK_REPORT] w]
set passed 0
set failed 0
set verdicts {}

proc line {text} {
  puts $::channel $text
  flush $::channel
}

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

# text that the timer prints while a command runs
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error "$command: $message"
  }
  return $text
}

# a view fails when its reader prints anything
proc quiet_read {command file} {
  set text [string trim [captured [list $command $file]]]
  set first [lindex [split $text "\n"] 0]
  verdict [expr {$text eq ""}] "[file tail $file] read without a message[expr {$text eq "" ? "" : ": $first"}]"
}

proc picoseconds {value} {
  if {![string is double -strict $value]} {
    return $value
  }
  return [expr {$value * [sta::unit_scale time] / 1e-12}]
}

proc finish {} {
  line ""
  foreach text $::verdicts {
    line $text
  }
  line ""
  set seconds [expr {[clock seconds] - $::start}]
  if {$::failed == 0 && $::passed > 0} {
    line "PASS views $::part: $::passed checks passed ($seconds s)"
  } else {
    line "FAIL views $::part: $::failed of [expr {$::passed + $::failed}] checks failed ($seconds s)"
  }
  close $::channel
  if {$::failed > 0 || $::passed == 0} {
    exit 1
  }
}

# rectangles as {x0 y0 x1 y1}; the area that their union covers
proc union_area {boxes} {
  set edges {}
  foreach box $boxes {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  set edges [lsort -integer -unique $edges]
  set area 0
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set left [lindex $edges $index]
    set right [lindex $edges $index+1]
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0
    set reach ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$reach eq "" || $y0 > $reach} {
        incr covered [expr {$y1 - $y0}]
        set reach $y1
      } elseif {$y1 > $reach} {
        incr covered [expr {$y1 - $reach}]
        set reach $y1
      }
    }
    incr area [expr {$covered * ($right - $left)}]
  }
  return $area
}

proc clip {boxes window} {
  lassign $window wx0 wy0 wx1 wy1
  set clipped {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, $wx0)}]
    set y0 [expr {max($y0, $wy0)}]
    set x1 [expr {min($x1, $wx1)}]
    set y1 [expr {min($y1, $wy1)}]
    if {$x0 < $x1 && $y0 < $y1} {
      lappend clipped [list $x0 $y0 $x1 $y1]
    }
  }
  return $clipped
}

# edge that a pin shape touches, from the outline's width and height
proc side {box width height} {
  lassign $box x0 y0 x1 y1
  set sides {}
  if {$x0 == 0} { lappend sides west }
  if {$x1 == $width} { lappend sides east }
  if {$y0 == 0} { lappend sides south }
  if {$y1 == $height} { lappend sides north }
  if {[llength $sides] != 1} {
    return inside
  }
  return [lindex $sides 0]
}

proc shape_text {shapes dbu} {
  set texts {}
  foreach item $shapes {
    set numbers [lmap value [lrange $item 1 end] {format %.3f [expr {double($value) / $dbu}]}]
    lappend texts "[lindex $item 0] [join $numbers { }]"
  }
  return [join $texts ", "]
}

proc shape {layer box} {
  return [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Abstract against the final DEF: the outline, each pin's shapes, the
# supply pins and the obstructions.
proc check_abstract {} {
  global top
  set tech_lef [setting CHECK_TECH_LEF]
  set lefs [setting CHECK_LEFS]
  set abstract [setting CHECK_LEF]
  set def [setting CHECK_DEF]
  need_files [concat $tech_lef $lefs $abstract $def]

  read_lef $tech_lef
  foreach lef $lefs {
    read_lef $lef
  }
  read_lef $abstract
  set master NULL
  foreach lib [[ord::get_db] getLibs] {
    if {[file rootname [file tail $abstract]] eq [$lib getName]} {
      set master [$lib findMaster $top]
    }
  }
  if {$master eq "NULL"} {
    error "$abstract holds no macro $top"
  }
  read_def $def
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $top} {
    error "$def holds no design $top"
  }

  set die [$block getDieArea]
  set width [$die dx]
  set height [$die dy]
  set origin_x [$die xMin]
  set origin_y [$die yMin]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  line "Abstract [file tail $abstract] against [file tail $def]"
  line ""
  verdict [expr {[$master getWidth] == $width && [$master getHeight] == $height}] [format \
    "outline: abstract %.3f x %.3f um, layout %.3f x %.3f um" [expr {double([$master getWidth]) / $dbu}] \
    [expr {double([$master getHeight]) / $dbu}] [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

  # shapes relative to the die's lower left corner
  set layout_pins [dict create]
  set layout_types [dict create]
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - $origin_x}] [expr {[$box yMin] - $origin_y}] \
          [expr {[$box xMax] - $origin_x}] [expr {[$box yMax] - $origin_y}]]
      }
    }
    dict set layout_pins [$bterm getName] [lsort $shapes]
    dict set layout_types [$bterm getName] [list [$bterm getSigType] [$bterm getIoType]]
  }
  set abstract_pins [dict create]
  set abstract_types [dict create]
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [shape [[$box getTechLayer] getName] $box]
      }
    }
    dict set abstract_pins [$mterm getName] [lsort $shapes]
    dict set abstract_types [$mterm getName] [list [$mterm getSigType] [$mterm getIoType]]
  }

  set missing {}
  set extra {}
  foreach name [dict keys $layout_pins] {
    if {![dict exists $abstract_pins $name]} {
      lappend missing $name
    }
  }
  foreach name [dict keys $abstract_pins] {
    if {![dict exists $layout_pins $name]} {
      lappend extra $name
    }
  }
  verdict [expr {[llength $missing] == 0 && [llength $extra] == 0}] [format \
    "pins: %d in the abstract, %d in the layout, %d missing from the abstract%s, %d not in the layout%s" \
    [dict size $abstract_pins] [dict size $layout_pins] [llength $missing] \
    [expr {[llength $missing] ? " ([join [lrange $missing 0 4] {, }])" : ""}] [llength $extra] \
    [expr {[llength $extra] ? " ([join [lrange $extra 0 4] {, }])" : ""}]]

  # signal pins: side, layer and place
  set counts [dict create]
  set moved {}
  set signals 0
  dict for {name shapes} $abstract_pins {
    lassign [dict get $abstract_types $name] kind direction
    if {$kind in {POWER GROUND} || ![dict exists $layout_pins $name]} {
      continue
    }
    incr signals
    set layout_shapes [dict get $layout_pins $name]
    set sides [lsort -unique [lmap item $shapes {side [lrange $item 1 end] $width $height}]]
    set layout_sides [lsort -unique [lmap item $layout_shapes {side [lrange $item 1 end] $width $height}]]
    set layers [lsort -unique [lmap item $shapes {lindex $item 0}]]
    if {$shapes ne $layout_shapes || $sides ne $layout_sides || "inside" in $sides
        || [dict get $layout_types $name] ne [dict get $abstract_types $name]} {
      lappend moved [format "%s (abstract %s %s %s, layout %s %s)" $name $direction $sides [shape_text $shapes $dbu] \
        [lindex [dict get $layout_types $name] 1] [shape_text $layout_shapes $dbu]]
    }
    dict incr counts "[join $sides /] [join $layers /]"
  }
  line "signal pins by side and layer"
  dict for {key count} $counts {
    line [format "  %-14s %4d" $key $count]
  }
  line ""
  verdict [expr {[llength $moved] == 0 && $signals > 0}] [format \
    "signal pins: %d of %d match the layout in direction, side, layer and place%s" [expr {$signals - [llength $moved]}] \
    $signals [expr {[llength $moved] ? ", first differences: [join [lrange $moved 0 2] {; }]" : ""}]]

  # supply pins on M9 only, as the layout's
  set kinds {}
  dict for {name shapes} $abstract_pins {
    lassign [dict get $abstract_types $name] kind direction
    if {$kind ni {POWER GROUND}} {
      continue
    }
    lappend kinds $kind
    set layers [lsort -unique [lmap item $shapes {lindex $item 0}]]
    set layout_shapes {}
    if {[dict exists $layout_pins $name]} {
      set layout_shapes [dict get $layout_pins $name]
    }
    verdict [expr {$layers eq "M9" && [llength $shapes] > 0 && $shapes eq $layout_shapes}] [format \
      "supply pin %s (%s): %d shapes on %s, the layout has %d" $name [string tolower $kind] [llength $shapes] \
      [join $layers /] [llength $layout_shapes]]
  }
  verdict [expr {"POWER" in $kinds && "GROUND" in $kinds}] "supply pins: [llength $kinds], a power and a ground pin among them"

  # obstructions: M1 to M7 whole, M8 the block's own shapes, M9 none
  set obstructions [dict create]
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
      dict lappend obstructions [$layer getName] [lrange [shape [$layer getName] $box] 1 end]
    }
  }
  set outline [list 0 0 $width $height]
  set full [expr {wide($width) * $height}]
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set boxes {}
    if {[dict exists $obstructions $layer]} {
      set boxes [clip [dict get $obstructions $layer] $outline]
    }
    set covered [union_area $boxes]
    verdict [expr {$covered == $full}] [format "%s obstructed over %.2f%% of the outline" $layer \
      [expr {100.0 * $covered / $full}]]
  }

  set own {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {"M8" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
            lappend own [list [expr {[$box xMin] - $origin_x}] [expr {[$box yMin] - $origin_y}] \
              [expr {[$box xMax] - $origin_x}] [expr {[$box yMax] - $origin_y}]]
          }
        } elseif {$layer ne "NULL" && [$layer getName] eq "M8"} {
          lappend own [list [expr {[$box xMin] - $origin_x}] [expr {[$box yMin] - $origin_y}] \
            [expr {[$box xMax] - $origin_x}] [expr {[$box yMax] - $origin_y}]]
        }
      }
    }
  }
  set boxes {}
  if {[dict exists $obstructions M8]} {
    set boxes [dict get $obstructions M8]
  }
  set own_area [union_area $own]
  set covered [union_area [concat $boxes $own]]
  set obstructed [union_area $boxes]
  verdict [expr {[llength $own] > 0 && $covered == $obstructed && $obstructed == $own_area}] [format \
    "M8 obstructed where the block has its own M8 shapes (%d, %.1f%% of the outline), %.1f%% obstructed" \
    [llength $own] [expr {100.0 * $own_area / $full}] [expr {100.0 * $obstructed / $full}]]
  set boxes {}
  if {[dict exists $obstructions M9]} {
    set boxes [dict get $obstructions M9]
  }
  verdict [expr {[llength $boxes] == 0}] "M9 holds the supply pins and no obstruction ([llength $boxes] found)"
}

# port groups compared between flat timing and the black box
set port_groups {
  s_axis {inputs {s_axis_tdata[*] s_axis_tvalid}}
  rx_in {inputs {rx_in[*]}}
  rx_out {outputs {rx_out[*]}}
  cfg_in {inputs {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}}
  cfg_out {outputs {cfg_ack cfg_err cfg_rdata[*]}}
  lane_data {data {lane_*_data[*]}}
  lane_clocks {clocks {lane_*_clk}}
}

# Inputs and outputs give their worst setup and hold slack. Lane data
# and lane clocks give their arrival at the pin from clk_dac, since their
# window needs the path that the two share, which a timing view has not.
proc port_figures {} {
  set figures [dict create]
  foreach {group entry} $::port_groups {
    lassign $entry kind patterns
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      set pin [sta::get_port_pin $port]
      switch $kind {
        inputs - outputs {
          set values [list setup [picoseconds [get_property $port slack_max]] \
            hold [picoseconds [get_property $port slack_min]]]
        }
        data {
          set values [list late [picoseconds [max_of [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]] \
            early [picoseconds [min_of [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]]]
        }
        clocks {
          set values {}
          foreach property {arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall} {
            lappend values [string map {arrival_ ""} $property] [picoseconds [get_property $pin $property]]
          }
        }
      }
      dict set figures $name [list $group $values]
    }
  }
  return $figures
}

proc number {value} {
  if {[string is double -strict $value]} {
    return [format %.2f $value]
  }
  return $value
}

proc max_of {a b} {
  if {![string is double -strict $a]} { return $a }
  if {![string is double -strict $b]} { return $b }
  return [expr {max($a, $b)}]
}

proc min_of {a b} {
  if {![string is double -strict $a]} { return $a }
  if {![string is double -strict $b]} { return $b }
  return [expr {min($a, $b)}]
}

proc read_liberties {files} {
  foreach lib $files {
    read_liberty $lib
  }
}

# the plain constraints may hold only SDC: no file, variable or procedure
proc check_plain {sdc} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  regsub -all {\{[^\{\}]*\}} $text {} text
  set found {}
  foreach pattern {{^\s*source\s} {\$} {\[info\s} {^\s*proc\s} {::env} {-reference_pin} {^\s*set\s}} {
    if {[regexp -line -- $pattern $text]} {
      lappend found $pattern
    }
  }
  verdict [expr {[llength $found] == 0}] [format "%s is plain SDC%s" [file tail $sdc] \
    [expr {[llength $found] ? ", but matches [join $found {, }]" : ""}]]
}

proc check_flat {} {
  global top
  set corner [setting CHECK_CORNER]
  set mode [setting CHECK_MODE]
  set libs [setting CHECK_LIBS]
  set netlist [setting CHECK_NETLIST]
  set spef [setting CHECK_SPEF]
  set sdc [setting CHECK_SDC]
  set signoff [setting CHECK_SIGNOFF]
  need_files [concat $libs $netlist $spef $sdc $signoff]

  line "Flat timing of [file tail $netlist] at $corner in mode $mode"
  line ""
  line "netlist     $netlist"
  line "parasitics  $spef"
  line "constraints $sdc"
  line "libraries   [llength $libs] files, no file of the project"
  line "sign-off    $signoff"
  line "tolerance   5 ps or 2% of the worst path's arrival, for the router's extraction against sign-off's"
  line ""
  check_plain $sdc

  read_liberties $libs
  read_verilog $netlist
  link_design $top
  quiet_read read_spef $spef

  # drivers left out may only be outputs that drive nothing
  set text [captured {report_parasitic_annotation -report_unannotated}]
  set unannotated 0
  set partial -1
  set loaded {}
  foreach row [split $text "\n"] {
    set row [string trim $row]
    if {[regexp {^Found (\d+) unannotated drivers} $row -> count]} {
      set unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $row -> count]} {
      set partial $count
    } elseif {$row ne "" && ![string match Found* $row]} {
      set pin [get_pins -quiet $row]
      if {[llength $pin] == 0} {
        set pin [get_ports -quiet $row]
      }
      foreach net [get_nets -quiet -of_objects $pin] {
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
          lappend loaded $row
        }
      }
    }
  }
  verdict [expr {$partial == 0 && [llength $loaded] == 0}] [format \
    "parasitics: %d drivers unannotated, all without a load%s, %s partially annotated" $unannotated \
    [expr {[llength $loaded] ? " except [join [lrange $loaded 0 4] {, }]" : ""}] \
    [expr {$partial < 0 ? "no count of those" : $partial}]]

  set text [captured [list read_sdc $sdc]]
  line "read_sdc: [expr {[string trim $text] eq {} ? {no message} : [string trim $text]}]"

  # The plain SDC gives the same slack as the project's SDC on the same
  # parasitics, so what is left is the extraction. The views' parasitics
  # come from the router's, and sign-off extracts afresh with OpenROAD's,
  # both from the kit's rules file. The router's gives the wires about 13%
  # more capacitance (median over the nets), which with the pins comes to
  # 1 to 4% a net and up to 2% of a long path whose wires are long, 11.4 ps
  # on the slowest path of the trimmed layout (scan_shift at SS). The
  # tolerance is 5 ps or 2% of the worst path's arrival, whichever is more,
  # which stays under what a constraint lost or misread would move a slack:
  # the hold uncertainty (8 ps) on short paths, 5% of a path on long ones.
  set stream [open $signoff]
  set figures [::json::json2dict [read $stream]]
  close $stream
  set corner_name [dict get {slow SS fast FF} $corner]
  foreach {kind side} {setup max hold min} {
    set key ${kind}_slack_${mode}_${corner_name}_ns
    if {![dict exists $figures figures $key]} {
      error "$signoff has no figure $key"
    }
    set reference [expr {1000.0 * [dict get $figures figures $key]}]
    set slack [picoseconds [worst_slack -$side]]
    set paths [find_timing_paths -path_delay $side]
    if {[llength $paths] == 0} {
      error "no $kind path to compare"
    }
    set worst [lindex $paths 0]
    foreach path $paths {
      if {[get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    set arrival [picoseconds [get_property [lindex [get_property $worst points] end] arrival]]
    set tolerance [expr {max(5.0, 0.02 * abs($arrival))}]
    verdict [expr {abs($slack - $reference) <= $tolerance}] [format \
      "worst %s slack %.2f ps, sign-off %.2f ps (%s), within %.1f ps (5 ps or 2%% of the %.0f ps arrival)" \
      $kind $slack $reference $key $tolerance $arrival]
  }

  if {[info exists ::env(CHECK_FIGURES)] && $::env(CHECK_FIGURES) ne ""} {
    set stream [open $::env(CHECK_FIGURES) w]
    puts $stream [port_figures]
    close $stream
    line "port figures written to $::env(CHECK_FIGURES)"
  }
}

# a top with one black-box instance and the block's own ports
proc write_context {netlist file} {
  global top
  set ports {}
  set declarations {}
  set stream [open $netlist]
  set inside 0
  while {[gets $stream text] >= 0} {
    if {[regexp "^\\s*module\\s+$top\\M" $text]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(wire|endmodule)\M} $text]} {
      break
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?(\S+)\s*;} $text -> direction range name]} {
      lappend ports $name
      lappend declarations [string trim $text]
    }
  }
  close $stream
  if {[llength $ports] == 0} {
    error "no ports of $top found in $netlist"
  }
  set stream [open $file w]
  puts $stream "module ${top}_context ([join $ports {, }]);"
  foreach declaration $declarations {
    puts $stream "  $declaration"
  }
  puts $stream "  $top block ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
  puts $stream "endmodule"
  close $stream
}

proc check_model {} {
  global top
  set corner [setting CHECK_CORNER]
  set libs [setting CHECK_LIBS]
  set model [setting CHECK_MODEL]
  set netlist [setting CHECK_NETLIST]
  set sdc [setting CHECK_SDC]
  set flat_file [setting CHECK_FIGURES]
  set work [setting CHECK_WORK]
  need_files [concat $libs $model $netlist $sdc $flat_file]

  line "Timing view [file tail $model] as a black box at $corner, against flat timing"
  line ""
  line "timing view $model"
  line "constraints $sdc"
  line "flat        $flat_file"
  line "tolerance   2 ps, for the view's tables and the ports' wires"
  line ""
  check_plain $sdc

  file mkdir $work
  set context [file join $work ${top}_context_$corner.v]
  write_context $netlist $context
  read_liberties $libs
  quiet_read read_liberty $model
  read_verilog $context
  link_design ${top}_context
  set text [captured [list read_sdc $sdc]]
  line "read_sdc: [expr {[string trim $text] eq {} ? {no message} : [string trim $text]}]"

  set stream [open $flat_file]
  set flat [read $stream]
  close $stream
  set model_figures [port_figures]

  # The view holds each arc as a table over slew and load, read here at the
  # driver's slew and the 5 fF load between its points, and it folds each
  # port's wire into the arc and the pin's capacitance, which flat timing
  # reads from the parasitics. Each moves a figure by about a picosecond
  # (1.4 ps at most on this block). A lost or misread arc moves a port by
  # tens of picoseconds.
  set tolerance 2.0
  line "group        ports  figures  worst difference (ps)  over the tolerance"
  set results [dict create]
  dict for {name entry} $flat {
    lassign $entry group values
    if {![dict exists $model_figures $name]} {
      dict lappend results $group [list $name all missing 1e9]
      continue
    }
    set model_values [lindex [dict get $model_figures $name] 1]
    foreach {figure value} $values {
      set other [dict get $model_values $figure]
      if {[string is double -strict $value] && [string is double -strict $other]} {
        set difference [expr {$other - $value}]
      } elseif {$value eq $other} {
        set difference 0.0
      } else {
        set difference 1e9
      }
      dict lappend results $group [list $name $figure $value $other $difference]
    }
  }
  foreach {group entry} $::port_groups {
    if {![dict exists $results $group]} {
      verdict 0 "$group: no port found"
      continue
    }
    set rows [dict get $results $group]
    set worst 0.0
    set over {}
    set ports {}
    foreach row $rows {
      lassign $row name figure value other difference
      dict set ports $name 1
      if {abs($difference) > abs($worst)} {
        set worst $difference
      }
      if {abs($difference) > $tolerance} {
        lappend over [format "%s %s flat %s view %s" $name $figure [number $value] [number $other]]
      }
    }
    line [format "%-12s %5d %8d %22s %8d" $group [dict size $ports] [llength $rows] \
      [expr {abs($worst) >= 1e9 ? "missing" : [format %.2f $worst]}] [llength $over]]
    verdict [expr {[llength $over] == 0}] [format "%s (%s): %d figures within %.1f ps of flat timing%s" \
      $group [lindex [dict get $::port_groups $group] 0] [llength $rows] $tolerance \
      [expr {[llength $over] ? ", [llength $over] not: [join [lrange $over 0 2] {; }]" : ""}]]
  }
  line ""
  line "not compared"
  line "  lane window: the view times each lane's data and its lane clock by separate arcs from clk_dac,"
  line "    so the clock path that they share gets no common path credit and the 5% derates act on"
  line "    all of it. The window is judged flat (per-lane skew report, sign-off slack)."
  line "  lane clocks as generated clocks: the view gives lane_*_clk as combinational arcs from clk_dac;"
  line "    the integrator creates the generated clocks on those pins, as the plain constraints do."
  line "  scan_shift mode and the scan ports: the views are written in func mode with scan_en at 0."
  line "  resets: rst_dac_n and rst_cfg_n are bounded by set_max_delay; the view gives them a setup arc to their clock."
  line "  crossings between clk_cfg and clk_dac: their bounds start and end inside the block."
}

package require json
switch $part {
  abstract { check_abstract }
  flat { check_flat }
  model { check_model }
  default { error "unknown CHECK_PART $part" }
}
finish
