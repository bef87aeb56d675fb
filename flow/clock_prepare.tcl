source [file join [file dirname [info script]] lanes.tcl]
source [file join [file dirname [info script]] forwarding.tcl]
source [file join [file dirname [info script]] variant.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform prices clock wires at about 51 ohm/um, where the tree's
# layers have 19, so the tree would be built for wires that are too slow.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a tree of their own, clocked well
# ahead of the flops that feed them. Their clock pins wait outside the tree
# and join the register tree afterwards. A pin behind a clock gate of its
# own, as a register file's write clock, keeps its gate.
set ::sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach pin [dict get $::macro_clock_pins [$master getName]] {
      set iterm [$inst findITerm $pin]
      set gated 0
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
          set gated 1
        }
      }
      if {$gated} {
        continue
      }
      dict set ::sram_clocks [$inst getName]/$pin [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}
puts "clock tree: [dict size $::sram_clocks] SRAM clock pins held back"

create_ndr -name clock_double -width *2 -spacing *2
set kept_cells {}
set clock_nets {}

proc clock_cell {name master x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {[lane_microns $x] - [$master getWidth] / 2}] [lane_microns $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

set core [$block getCoreArea]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set strip_y [expr {$core_y1 - 8.64}]
set source [[$block findBTerm clk_dac] getNet]
set pin_box [[lindex [[$block findBTerm clk_dac] getBPins] 0] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]

# trunk from the clk_dac pin north to the spine, a buffer every 40 um or
# in the variant's rows
set trunk_step 40.0
set spine_y [expr {$strip_y + $::spine_offset}]
set trunk_rows $::trunk_rows
if {[llength $trunk_rows] == 0} {
  for {set trunk_y 3.0} {$trunk_y + $trunk_step / 2 < $spine_y} {set trunk_y [expr {$trunk_y + $trunk_step}]} {
    lappend trunk_rows $trunk_y
  }
}
set index 0
set previous $source
foreach trunk_y $trunk_rows {
  set inst [clock_cell clock_trunk_$index BUFx12f_ASAP7_75t_SL $trunk_x $trunk_y]
  [$inst findITerm A] connect $previous
  set previous [clock_net clock_trunk_${index}_net]
  [$inst findITerm Y] connect $previous
  lappend kept_cells [$inst getName]
  lappend clock_nets [$previous getName]
  incr index
}

# spine under the north strip
set spine [clock_cell clock_spine BUFx16f_ASAP7_75t_SL $trunk_x $spine_y]
[$spine findITerm A] connect $previous
set spine_net [clock_net clock_spine_net]
[$spine findITerm Y] connect $spine_net
lappend kept_cells clock_spine
lappend clock_nets clock_spine_net

# Each lane's output flops and its forwarding chain share one leaf net,
# branched from the spine at the lane centre, so the data and the lane
# clock part only at that net.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set leaf_y [expr {$core_y1 - 12 * $row_height}]
foreach lane $::lanes {
  set centre [expr {[lane_centre $lane] / double($dbu)}]
  set leaf [clock_cell lane_${lane}_leaf_buffer BUFx16f_ASAP7_75t_SL $centre $leaf_y]
  join_lane_region $lane $leaf
  [$leaf findITerm A] connect $spine_net
  set leaf_net [clock_net lane_${lane}_leaf]
  [$leaf findITerm Y] connect $leaf_net
  set chain [forward_chain $lane]
  foreach inst [concat [lane_flops $lane] [lindex $chain 0]] {
    set iterm [input_iterm $inst]
    if {[[$inst getMaster] isSequential]} {
      set iterm [$inst findITerm CLK]
    }
    if {[$iterm getNet] ne $source} {
      utl::error FLW 955 "[$inst getName] of lane $lane is not clocked by clk_dac"
    }
    $iterm disconnect
    $iterm connect $leaf_net
  }
  lappend kept_cells [$leaf getName]
  lappend clock_nets [$leaf_net getName]

  build_forward_chain $lane [forward_default $lane]
}
size_lane_outputs
keep_lane_outputs

global_connect

foreach net $clock_nets {
  assign_ndr -ndr clock_double -net $net
}

# The tree builder and the repairs resize and replace cells that they did
# not place themselves.
foreach name $kept_cells {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $clock_nets {
  [$block findNet $name] setDoNotTouch 1
}
puts "clock tree: trunk of $index buffers, spine and [llength $::lanes] lane leaves placed by hand"
