source [file join [file dirname [info script]] lanes.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16

proc scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc input_iterms {net} {
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# scan flops behind a clock port, through buffers, inverters and clock gates
proc domain_flops {block port} {
  set flops {}
  set nets [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [input_iterms $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[scan_flop $inst] && $pin eq "CLK"} {
        lappend flops $inst
      } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[single_stage $inst] && [[output_iterm $inst] getNet] ne "NULL"} {
        lappend nets [[output_iterm $inst] getNet]
      }
    }
  }
  return $flops
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops are cut into stripes of equal count by x. Each stripe runs north
# along its west half and back south along its east half, so both ends of
# every chain lie near the scan ports on the south edge.
proc chain_orders {flops count} {
  set placed {}
  foreach inst $flops {
    lappend placed [list $inst {*}[centre $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set orders {}
  set total [llength $placed]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set stripe [lrange $placed $first $last]
    set half [expr {[llength $stripe] / 2}]
    set north [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    set order {}
    foreach entry [concat $north $south] {
      lappend order [lindex $entry 0]
    }
    lappend orders $order
  }
  return $orders
}

# first stage of a bit synchronizer
proc synchronizer_input {inst} {
  return [regexp {(^|\.)sync_stage\\?\[0\\?\]} [$inst getName]]
}

# the net on a pin, made if the pin floats
proc pin_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# flops of each clock domain
set domains {}
foreach clock {clk_dac clk_rx clk_cfg} {
  set flops [domain_flops $block $clock]
  if {[llength $flops] == 0} {
    utl::error FLW 946 "no scan flops behind $clock"
  }
  dict set domains $clock $flops
}
set scan_total 0
foreach inst [$block getInsts] {
  if {[scan_flop $inst]} {
    incr scan_total
  }
}
set domain_total 0
dict for {clock flops} $domains {
  incr domain_total [llength $flops]
}
if {$domain_total != $scan_total} {
  utl::error FLW 941 "$domain_total of $scan_total scan flops lie behind the three clock ports"
}

# Every domain gets a chain, and each further chain goes to the domain whose
# chains are longest, so the longest chain is as short as it can be.
set chains {}
dict for {clock flops} $domains {
  dict set chains $clock 1
}
for {set spare [expr {$chain_count - [dict size $domains]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set length 0
  dict for {clock flops} $domains {
    set per_chain [expr {double([llength $flops]) / [dict get $chains $clock]}]
    if {$per_chain > $length} {
      set longest $clock
      set length $per_chain
    }
  }
  dict incr chains $longest
}

set synchronizers 0
foreach inst [$block getInsts] {
  if {[scan_flop $inst] && [synchronizer_input $inst]} {
    incr synchronizers
  }
}
if {$synchronizers == 0} {
  utl::error FLW 942 "no bit synchronizer found by name"
}

# The flop that drives a scan output must not be a synchronizer's first
# stage, or that stage would reach a port. Such a flop changes places with
# the nearest flop before it that is not one.
set ordered {}
set index 0
dict for {clock flops} $domains {
  foreach order [chain_orders $flops [dict get $chains $clock]] {
    set end [expr {[llength $order] - 1}]
    set swap $end
    while {$swap >= 0 && [synchronizer_input [lindex $order $swap]]} {
      incr swap -1
    }
    if {$swap < 0} {
      utl::error FLW 943 "chain $index holds only synchronizer inputs"
    }
    if {$swap != $end} {
      set last [lindex $order $end]
      lset order $end [lindex $order $swap]
      lset order $swap $last
    }
    lappend ordered [list $index $clock $order]
    incr index
  }
}

# the tie cell that held the scan outputs low
set tie_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    dict set tie_nets [$net getName] $net
  }
}
dict for {name net} $tie_nets {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  } elseif {[string match scan_out* $name]} {
    $net rename scan_tie_low
  }
}

# lane output flops reach the next scan input through their taps
set lane_bit {}
foreach lane $::lanes {
  set bit 0
  foreach flop [lane_flops $lane] {
    dict set lane_bit [$flop getName] "${lane}_$bit"
    incr bit
  }
}

# stitch, with a buffer at each scan port
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set lines {}
foreach entry $ordered {
  lassign $entry chain clock order

  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $port_net
  }
  set input_buffer [odb::dbInst_create $block $buffer scan_in_buffer_$chain]
  [$input_buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$input_buffer findITerm Y] connect $previous
  place_near $input_buffer $port

  set position 0
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [pin_net $block [$inst findITerm QN] scan_chain_${chain}_$position]
    if {[dict exists $lane_bit [$inst getName]]} {
      set previous [$block findNet scan_tap_[dict get $lane_bit [$inst getName]]_net]
      if {$previous eq "NULL"} {
        utl::error FLW 945 "lane flop [$inst getName] has no scan tap"
      }
    }
    lappend lines [join [list $chain $position [string map {\\ {}} [$inst getName]] $clock] "\t"]
    incr position
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set output_buffer [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
  [$output_buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  [$output_buffer findITerm Y] connect $port_net
  $port connect $port_net
  place_near $output_buffer $port
  puts [format "scan chain %2d: %4d flops on %s" $chain $position $clock]
}

global_connect

set channel [open $::env(SCAN_CHAIN_FILE) w]
puts $channel [join $lines "\n"]
close $channel
puts "scan chains: $scan_total flops in $chain_count chains, $synchronizers synchronizer inputs kept off the chain ends"
