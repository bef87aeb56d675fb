set report [file join $::env(REPORTS_DIR) 3_place_timing.rpt]

# slow corner, with the SDC's derates and uncertainty and wires from placement
estimate_parasitics -placement

set channel [open $report w]
puts $channel [format "setup worst slack %.1f ps" [worst_slack -max]]
puts $channel [format "setup total negative slack %.1f ps" [total_negative_slack -max]]
puts $channel [format "hold worst slack %.1f ps, ideal clocks" [worst_slack -min]]
foreach group [sta::path_group_names] {
  set paths [find_timing_paths -path_group $group -path_delay max -group_path_count 1]
  if {[llength $paths] > 0} {
    puts $channel [format "  %-12s %8.1f ps" $group [get_property [lindex $paths 0] slack]]
  }
}
close $channel
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report

# constraint gaps and unconnected supply stop the flow here
with_output_to_variable setup_text { check_setup -verbose }
set channel [open $report a]
puts $channel $setup_text
close $channel
if {[regexp -line {^Warning: There (is|are) } $setup_text]} {
  utl::error FLW 930 "check_setup found gaps in the constraints, listed in $report"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# macros inside the core, on the site grid and only mirrored
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    lappend illegal "$name is [$inst getPlacementStatus]"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name outside the core"
  } elseif {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    lappend illegal "$name off the site grid"
  } elseif {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend illegal "$name turned [$inst getOrient]"
  }
}
if {[llength $illegal] > 0} {
  utl::error FLW 931 "illegal macro placement: [join $illegal {, }]"
}

# A supply pin left off its net escapes the grid check, which follows the net's shapes.
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose] > 0} {
  utl::error FLW 932 "[llength $loose] supply pins off their supply net: [join [lrange $loose 0 9] {, }]"
}

write_def $::env(PLACED_DEF)
