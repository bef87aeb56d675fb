source [file join [file dirname [info script]] columns.tcl]
set db [ord::get_db]

proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# the instances of a master whose names hold the lane as a word, by name
proc lane_macros {master lane} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master
        && [lsearch -exact [regexp -all -inline {[A-Za-z0-9]+} [$inst getName]] $lane] >= 0} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set count 1
  if {[dict exists $::lane_macro_count $master]} {
    set count [dict get $::lane_macro_count $master]
  }
  if {[llength $found] != $count} {
    utl::error FLW 920 "lane $lane has [llength $found] instances of $master, not $count"
  }
  return [lmap entry [lsort -index 0 $found] {lindex $entry 1}]
}

# cells from a port to its register through buffers and inverters, register last
proc port_path {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  set path {}
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$bterm getIoType] eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        return [lappend path $inst]
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend path $inst
        foreach other [$inst getITerms] {
          if {[[$other getMTerm] getSigType] eq "SIGNAL" && $other ne $iterm && [$other getNet] ne "NULL"} {
            set next [$other getNet]
          }
        }
      }
    }
    set net $next
  }
  utl::error FLW 921 "no register found behind port $port"
}

# instances kept inside a box that other cells may share
proc confine {name instances box} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {microns $value}]
  foreach inst $instances {
    $region addInst $inst
  }
  puts [format "region %s: %d instances in {%.2f %.2f %.2f %.2f}" $name [llength $instances] {*}$box]
}

# The variant's settings place each SRAM (sram_site in columns.tcl). In the
# standard block each lane keeps one channel of 18 um or more beside its
# SRAMs, the RX columns join the outer lanes' channels, and SRAMs of
# neighbouring lanes abut.

# Hold buffers for the SRAM inputs (about five an input) need room along the
# pin edge. A soft blockage keeps global placement out of that strip, and
# the later repair steps may still legalize buffers into it; a hard or
# partial one would also block the tap cells that fall inside it.
set hold_buffers 5
set hold_fill 0.7
set hold_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {[$hold_buffer getWidth] * [$hold_buffer getHeight] / double($dbu * $dbu)}]

# The strip starts 0.54 um past the row halo, clear of the endcap that
# tapcell puts at the end of each row on the site grid.
set row_halo [expr {$::env(MACRO_ROWS_HALO_X) + 0.54}]

foreach lane $lanes {
  if {$::sram_plan eq "columns"} {
    set index [lsearch -exact $lanes $lane]
    set column_x0 [expr {$lane_x0 + $index * $lane_width}]
    set column_x1 [expr {$column_x0 + $lane_width}]
    puts [format "lane %s: column %.2f to %.2f" $lane $column_x0 $column_x1]
  } else {
    puts "lane $lane: [dict get $::sram_anchors $lane]"
  }

  foreach master $::macro_masters {
    set position 0
    foreach inst [lane_macros $master $lane] {
      set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
      set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
      if {[lsearch -exact $::stacked_masters $master] >= 0} {
        lassign [stack_site $lane $position $width $height] x y orient pin_side
      } else {
        if {$::sram_plan eq "columns" && $lane_width - $width - $x_step < 14.0} {
          utl::error FLW 922 [format "a %.2f um column leaves under 14 um beside %s, so its rows get no taps" \
            $lane_width $master]
        }
        lassign [sram_site $lane $master $width $height] x y orient pin_side
      }
      incr position
      set pin_edge [expr {$pin_side eq "west" ? $x : $x + $width}]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
      $inst setPlacementStatus FIRM
      puts [format "  %s %s at %.3f %.3f %s" $master [$inst getName] $x $y $orient]

      set inputs 0
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          incr inputs
        }
      }
      set room [expr {$inputs * $hold_buffers * $buffer_area / ($height * $hold_fill)}]
      set room [snap_up [expr {max($room, 1.08)}] 0.54]
      if {$pin_side eq "west"} {
        set box [list [expr {$pin_edge - $row_halo - $room}] $y [expr {$pin_edge - $row_halo}] [expr {$y + $height}]]
      } else {
        set box [list [expr {$pin_edge + $row_halo}] $y [expr {$pin_edge + $row_halo + $room}] [expr {$y + $height}]]
      }
      create_blockage -region $box -soft
      puts [format "  hold buffer room %.2f um beside %d inputs" $room $inputs]
    }
  }
}

# RX ranks in their columns
set rank1 {}
set rank2 {}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend rank1 [lindex [port_path "rx_in\[$bit\]"] end]
  lappend rank2 [lindex [port_path "rx_out\[$bit\]"] end]
}
confine rx_rank1 $rank1 [list $core_x0 $core_y0 [expr {$core_x0 + $rx_width}] $core_y1]
confine rx_rank2 $rank2 [list [expr {$core_x1 - $rx_width}] $core_y0 $core_x1 $core_y1]

# Output registers, the cells between them and the pins, and the forwarding
# cell of each lane sit in the north strip under the lane's pins, in SLVT to
# keep the lane window.
set index 0
foreach lane $lanes {
  set cells {}
  for {set bit 0} {$bit < 70} {incr bit} {
    lappend cells {*}[port_path "lane_${lane}_data\[$bit\]"]
  }
  set clock_net [[$block findBTerm lane_${lane}_clk] getNet]
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} slvt]} {
      $inst swapMaster [$db findMaster $slvt]
    }
  }
  set column_x0 [expr {$lane_x0 + $index * $lane_width}]
  confine lane_${lane}_out $cells [list $column_x0 [expr {$core_y1 - $::lane_region_height}] \
    [expr {$column_x0 + $lane_width}] $core_y1]
  incr index
}
