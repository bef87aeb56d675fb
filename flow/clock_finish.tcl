source [file join [file dirname [info script]] lanes.tcl]
source [file join [file dirname [info script]] forwarding.tcl]
set block [ord::get_db_block]

# nets of the clk_dac tree that reach registers without a clock gate
proc free_leaves {block} {
  set leaves {}
  set nets [list [[$block findBTerm clk_dac] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        if {![$net isDoNotTouch] && [lsearch -exact $leaves $net] < 0} {
          lappend leaves $net
        }
      } elseif {[single_stage $inst]} {
        lappend nets [[output_iterm $inst] getNet]
      }
    }
  }
  return $leaves
}

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(RFDAC_SDC)
source [file join [file dirname [info script]] flow_exceptions.tcl]
estimate_parasitics -placement

# SRAM clock pins join the nearest leaf of the register tree among those
# whose drivers switch within 15 ps of the median leaf, so that an SRAM is
# clocked with the flops around it and not from a branch near the root.
# A leaf takes one such pin at most: two register files' four clock pins on
# one leaf made it 50 ps late.
set leaves {}
set arrivals {}
foreach leaf [free_leaves $block] {
  set driver [net_driver $leaf]
  set arrival [get_property [get_pins [$driver getName]/[[[output_iterm $driver] getMTerm] getName]] arrival_max_rise]
  lappend leaves [list $leaf $arrival]
  lappend arrivals $arrival
}
if {[llength $leaves] == 0} {
  utl::error FLW 961 "the clk_dac tree has no free leaf for the SRAMs"
}
set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
set taken {}
dict for {name net} $::sram_clocks {
  regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
  set pin [[$block findInst $inst_name] findITerm $pin_name]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set distance 1e12
  foreach entry $leaves {
    lassign $entry leaf arrival
    if {abs($arrival - $median) > 15.0 || [lsearch -exact $taken $leaf] >= 0} {
      continue
    }
    lassign [[net_driver $leaf] getLocation] leaf_x leaf_y
    set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$length < $distance} {
      set nearest $leaf
      set distance $length
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 964 "no leaf near the median latency for $name"
  }
  $pin connect $nearest
  lappend taken $nearest
  if {$::macro_leaf_upsize} {
    set driver [net_driver $nearest]
    set sizes {BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
    if {[regexp {^(BUFx\w+?)_(ASAP7_75t_\w+)$} [[$driver getMaster] getName] -> size vt]
        && [lsearch -exact $sizes $size] >= 0 && $size ne [lindex $sizes end]} {
      set next [lindex $sizes [expr {[lsearch -exact $sizes $size] + 1}]]_$vt
      $driver swapMaster [[ord::get_db] findMaster $next]
      puts "clock tree: [$driver getName] to $next for $name"
    }
  }
  puts [format "clock tree: %s on %s, %.1f um from its driver" $name [$nearest getName] \
    [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}
estimate_parasitics -placement

# Slew and load are repaired once more after the tree, with a fifth in hand:
# the scan_en tree's INVx1 leaves reached 325 ps of slew at SS in sign-off's
# extraction, over the library's 320 ps, where the flow's estimate was under.
repair_design -slew_margin 20 -cap_margin 20
repair_timing_helper
detailed_placement
size_lane_outputs

# The chains are sized on the legal placement, as the last change before
# routing, and legalized once more.
set best [size_forward_chains]
foreach lane $::lanes {
  lassign [dict get $best $lane] score stages setup hold
  puts [format "lane %s: setup %.1f ps, hold %.1f ps, chain %s" $lane $setup $hold \
    [join [lmap stage $stages {regsub {_ASAP7_75t_.*} $stage {}}] " "]]
}
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# the lane leaves must come out of the repairs as they went in
foreach lane $::lanes {
  set leaf [$block findNet lane_${lane}_leaf]
  set expected [concat [lane_flops $lane] [lindex [forward_chain $lane] 0]]
  if {[llength [$leaf getITerms]] != [llength $expected] + 1} {
    utl::error FLW 962 "lane_${lane}_leaf has [llength [$leaf getITerms]] pins, not [expr {[llength $expected] + 1}]"
  }
  foreach inst $expected {
    set on_leaf 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq $leaf} {
        set on_leaf 1
      }
    }
    if {!$on_leaf} {
      utl::error FLW 963 "[$inst getName] left lane_${lane}_leaf"
    }
  }
}
