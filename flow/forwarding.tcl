# Stages of each lane's forwarding chain from its leaf net to the lane clock
# pin, the RTL's inverter first and the port buffer last. The flow sizes the
# chains again after the clock tree, so these only give the start.
set ::forward_stages {
  ie {INVx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL}
  io {INVx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL}
  qe {INVx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL}
  qo {INVx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL}
}

proc forward_default {lane} {
  return [dict get $::forward_stages $lane]
}

# Rebuilds the buffers between the lane's inverter and its port buffer
# and sizes all stages as given. The cells stand in a column at the lane
# centre under the pin, for detailed placement to legalize.
proc build_forward_chain {lane stages} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set chain [forward_chain $lane]
  set inverter [lindex $chain 0]
  set port_buffer [lindex $chain end]
  foreach inst $chain {
    $inst setDoNotTouch 0
    [[output_iterm $inst] getNet] setDoNotTouch 0
  }

  # old middle stages out
  foreach inst [lrange $chain 1 end-1] {
    set net [[input_iterm $inst] getNet]
    set output [[output_iterm $inst] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }

  set centre [lane_centre $lane]
  set height [[$inverter getMaster] getHeight]
  set top [expr {[[$block getCoreArea] yMax] - $height}]
  foreach inst [list $inverter $port_buffer] master [list [lindex $stages 0] [lindex $stages end]] {
    $inst swapMaster [$db findMaster $master]
  }

  set net [[output_iterm $inverter] getNet]
  set port_input [$port_buffer findITerm A]
  $port_input disconnect
  set index 0
  foreach master [lrange $stages 1 end-1] {
    set inst [odb::dbInst_create $block [$db findMaster $master] lane_${lane}_forward_$index]
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block lane_${lane}_forward_${index}_net]
    [$inst findITerm Y] connect $net
    incr index
  }
  $port_input connect $net

  # The inverter stands 22 um west of the lane centre, beyond the lane's
  # flops, and takes its clock from a branch of the leaf net. Its wires there
  # and back add delay that changes little between corners, where the
  # buffers' delay falls further from SS to FF than the flops' does.
  set tap_x [expr {$centre - [lane_microns 22.0]}]
  set row 0
  foreach inst [lreverse [forward_chain $lane]] {
    join_lane_region $lane $inst
    set x $centre
    if {$inst eq $inverter} {
      set x $tap_x
    }
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$top - $row * $height}]
    $inst setPlacementStatus PLACED
    set net [[output_iterm $inst] getNet]
    assign_ndr -ndr clock_double -net [$net getName]
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    incr row
  }
}

# worst setup and hold slack of a lane's window over all corners
proc lane_window {lane} {
  set setup 1e9
  set hold 1e9
  foreach corner [sta::corners] {
    foreach {kind delay} {setup max hold min} {
      set paths [find_timing_paths -path_group lane_${lane}_clk -path_delay $delay -corner [$corner name]]
      if {[llength $paths] == 0} {
        utl::error FLW 960 "no $kind path on lane $lane at [$corner name]"
      }
      set slack [get_property [lindex $paths 0] slack]
      set $kind [expr {min([set $kind], $slack)}]
    }
  }
  return [list $setup $hold]
}

proc chain_stages {inverter middle count port_buffer} {
  return [concat $inverter [lrepeat $count $middle] $port_buffer]
}

# Tries chains on all lanes at once, since each lane's window depends only
# on its own chain, and keeps for each lane the chain whose worse side of
# the window has the most slack.
proc tune_forward_chains {candidates} {
  set best {}
  foreach lane $::lanes {
    dict set best $lane [list -1e9 {}]
  }
  foreach stages $candidates {
    foreach lane $::lanes {
      build_forward_chain $lane $stages
    }
    estimate_parasitics -placement
    foreach lane $::lanes {
      lassign [lane_window $lane] setup hold
      set score [expr {min($setup, $hold)}]
      if {$score > [lindex [dict get $best $lane] 0]} {
        dict set best $lane [list $score $stages $setup $hold]
      }
    }
  }
  foreach lane $::lanes {
    build_forward_chain $lane [lindex [dict get $best $lane] 1]
  }
  estimate_parasitics -placement
  return $best
}

# A coarse pass over the number of stages, then sizes around the best count.
proc size_forward_chains {} {
  set inverter INVx2_ASAP7_75t_SL
  set middle BUFx2_ASAP7_75t_SL
  set port_buffer $::lane_port_buffer
  set candidates {}
  for {set count 0} {$count <= 8} {incr count} {
    lappend candidates [chain_stages $inverter $middle $count $port_buffer]
  }
  set coarse [tune_forward_chains $candidates]

  set counts {}
  foreach lane $::lanes {
    set count [expr {[llength [lindex [dict get $coarse $lane] 1]] - 2}]
    foreach step {-1 0 1} {
      if {$count + $step >= 0 && [lsearch $counts [expr {$count + $step}]] < 0} {
        lappend counts [expr {$count + $step}]
      }
    }
  }
  set candidates {}
  foreach count $counts {
    foreach inverter {INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL} {
      foreach middle {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} {
        lappend candidates [chain_stages $inverter $middle $count $port_buffer]
      }
      if {$count > 1} {
        set stages [chain_stages $inverter BUFx2_ASAP7_75t_SL [expr {$count - 1}] $port_buffer]
        lappend candidates [linsert $stages 1 BUFx4_ASAP7_75t_SL]
      }
    }
  }
  return [tune_forward_chains $candidates]
}
