set corner $::env(REPORT_CORNER)
set ::env(LAYOUT_CORNERS) $corner
source [file join [file dirname [info script]] load_layout.tcl]

# The paths that the ECO touched, one corner a session, with extracted wires:
# those through the new cells and those ending at the changed endpoints.
set ::clock_tree_built 1
read_sdc $::env(RFDAC_SDC)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef [file rootname $::env(LAYOUT_REPORT)].spef
write_spef $spef
read_spef $spef
file delete $spef

set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set new_pins {}
foreach inst [$block getInsts] {
  if {[string match "${prefix}_\[0-9\]*" [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend new_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
set end_pins {}
set channel [open $::env(ECO_PATCH)]
foreach line [split [read $channel] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "end"} {
    lappend end_pins [get_pins [lindex $fields 1]/[lindex $fields 2]]
  }
}
close $channel
if {[llength $end_pins] == 0} {
  utl::error FLW 990 "no changed endpoint found"
}

set report [open $::env(LAYOUT_REPORT) w]
set failures 0
foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -to $end_pins -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $new_pins] > 0} {
    lappend paths {*}[find_timing_paths -through $new_pins -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
  }
  set worst ""
  set worst_end ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_end [get_full_name [get_property $path endpoint]]
    }
  }
  if {$worst eq ""} {
    utl::error FLW 991 "no $kind path through the ECO at $corner"
  }
  puts $report [format "%s %s worst %.1f ps at %s over %d paths" $corner $kind $worst $worst_end [llength $paths]]
  set design_worst [expr {[sta::worst_slack_cmd $delay] * 1e12}]
  puts $report [format "%s %s design worst %.1f ps" $corner $kind $design_worst]
  set violators 0
  foreach path $paths {
    if {[get_property $path slack] < 0} {
      incr violators
    }
  }
  puts $report "$corner $kind violating endpoints through the ECO $violators"
  incr failures $violators
}

# Slew at SS is held to 288 ps on every net, as the release's own slew stage
# holds it, with scan_en free, since sign-off judges its tree too.
if {$corner eq "slow"} {
  unset_case_analysis [get_ports scan_en]
  set_max_transition 288 [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set slow_pins 0
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      puts $report [format "%s slew %.1f ps over the limit of %.1f ps at %s" $corner $slew $limit $pin]
      incr slow_pins
    }
  }
  puts $report "$corner pins over 288 ps of slew $slow_pins"
  incr failures $slow_pins
}
close $report
if {$failures > 0} {
  utl::error FLW 992 "$failures paths or pins miss their timing or slew at $corner"
}
