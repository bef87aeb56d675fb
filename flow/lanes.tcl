set ::lanes {ie io qe qo}
set ::lane_bits 70

# The window leaves a few picoseconds once derates, the leaf net's spread
# and the flop's rise and fall are paid for. The largest scan flop and a
# port buffer of one size on every bit leave the most, so the lane cells
# are held to these and kept from the repairs.
set ::lane_flop_master SDFHx4_ASAP7_75t_SL
set ::lane_port_buffer BUFx3_ASAP7_75t_SL

proc lane_microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc single_stage {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# cells from an output port back to the register or clock net behind it, port side last
proc output_path {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set path {}
  for {set depth 0} {$depth < 16} {incr depth} {
    set inst [net_driver $net]
    if {$inst eq "NULL"} {
      utl::error FLW 950 "nothing drives [$net getName] behind $port"
    }
    set path [linsert $path 0 $inst]
    if {[[$inst getMaster] isSequential] || ![single_stage $inst]} {
      return $path
    }
    set net [[input_iterm $inst] getNet]
  }
  utl::error FLW 951 "no register within 16 cells of $port"
}

proc lane_flops {lane} {
  set flops {}
  for {set bit 0} {$bit < $::lane_bits} {incr bit} {
    set flop [lindex [output_path "lane_${lane}_data\[$bit\]"] 0]
    if {![[$flop getMaster] isSequential]} {
      utl::error FLW 952 "lane_${lane}_data\[$bit\] starts at [$flop getName], not at a register"
    }
    lappend flops $flop
  }
  return $flops
}

# The forwarding chain runs from the net that clocks the lane's flops to the
# lane clock pin: the RTL's inverter, then buffers, the port buffer last.
proc clocks_registers {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}

proc forward_chain {lane} {
  set net [[[ord::get_db_block] findBTerm lane_${lane}_clk] getNet]
  set chain {}
  for {set depth 0} {$depth < 16} {incr depth} {
    set inst [net_driver $net]
    if {$inst eq "NULL" || ![single_stage $inst]} {
      utl::error FLW 953 "lane_${lane}_clk is not driven through buffers and inverters"
    }
    set chain [linsert $chain 0 $inst]
    set net [[input_iterm $inst] getNet]
    if {[clocks_registers $net]} {
      return $chain
    }
  }
  utl::error FLW 954 "the forwarding chain of lane $lane is longer than 16 cells"
}

proc lane_centre {lane} {
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm lane_${lane}_clk] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# The strip under a lane's pins is a region, and detailed placement keeps
# cells outside a region out of it, so the lane's clock cells must join it.
proc join_lane_region {lane inst} {
  set region [[ord::get_db_block] findRegion lane_${lane}_out]
  if {$region eq "NULL"} {
    utl::error FLW 958 "no region lane_${lane}_out"
  }
  if {[$inst getRegion] ne $region} {
    $region addInst $inst
  }
}

# every bit's flop and port buffer as chosen above
proc size_lane_outputs {} {
  set db [ord::get_db]
  foreach lane $::lanes {
    for {set bit 0} {$bit < $::lane_bits} {incr bit} {
      set path [output_path "lane_${lane}_data\[$bit\]"]
      set sizes [list [lindex $path 0] $::lane_flop_master]
      if {[llength $path] > 1} {
        lappend sizes [lindex $path end] $::lane_port_buffer
      }
      foreach {inst master} $sizes {
        if {[[$inst getMaster] getName] ne $master} {
          set kept [$inst isDoNotTouch]
          $inst setDoNotTouch 0
          $inst swapMaster [$db findMaster $master]
          $inst setDoNotTouch $kept
        }
      }
    }
  }
}

# the cells after each flop and their nets, kept from the repairs
proc keep_lane_outputs {} {
  foreach lane $::lanes {
    for {set bit 0} {$bit < $::lane_bits} {incr bit} {
      set path [output_path "lane_${lane}_data\[$bit\]"]
      foreach inst [lrange $path 1 end] {
        $inst setDoNotTouch 1
      }
      foreach inst $path {
        [[output_iterm $inst] getNet] setDoNotTouch 1
      }
      set tap [[ord::get_db_block] findInst scan_tap_${lane}_$bit]
      if {$tap ne "NULL"} {
        $tap setDoNotTouch 1
      }
    }
  }
}
