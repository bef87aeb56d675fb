set corner $::env(REPORT_CORNER)
set ::env(LAYOUT_CORNERS) $corner
source [file join [file dirname [info script]] load_layout.tcl]
set block [ord::get_db_block]

# one corner and one mode a session, with extracted wires
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef [file rootname $::env(LAYOUT_REPORT)].spef
write_spef $spef
read_spef $spef
file delete $spef
set channel [open [file rootname $::env(LAYOUT_REPORT)]_worst.txt w]
puts $channel [format "setup %.2f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $channel [format "hold %.2f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
foreach clock [all_clocks] {
  foreach path [find_timing_paths -path_delay max -to $clock -group_path_count 1] {
    puts $channel [format "setup_to %s %.2f %.1f" [get_name $clock] [get_property $path slack] [get_property $clock period]]
  }
}
close $channel

# Each cell's worst setup and hold slack over the paths through it, which
# are the paths through its outputs, in ps, and the cells that drive its
# inputs. A pin on no timed path has no slack and is written as "none".
proc slack_ps {pin kind} {
  set value [get_property $pin slack_$kind]
  if {$value eq "" || $value eq "INF" || abs($value) > 1e20} {
    return none
  }
  return [format %.2f $value]
}

proc worse {a b} {
  if {$a eq "none"} {
    return $b
  }
  if {$b eq "none"} {
    return $a
  }
  return [expr {$a < $b ? $a : $b}]
}

array set setup {}
array set hold {}
array set clocked {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "output"} {
    continue
  }
  set name [get_full_name [$pin instance]]
  set setup($name) [worse [expr {[info exists setup($name)] ? $setup($name) : "none"}] [slack_ps $pin max]]
  set hold($name) [worse [expr {[info exists hold($name)] ? $hold($name) : "none"}] [slack_ps $pin min]]
  if {[llength [get_property $pin clocks]] > 0} {
    set clocked($name) 1
  }
}

# The scan enable tree is held constant in both modes, so no slack guards it
# and only its slew, which sign-off judges with scan_en free, limits it.
array set enable_tree {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] \
      && ![info exists enable_tree([$inst getName])]} {
      set enable_tree([$inst getName]) 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

set channel [open $::env(LAYOUT_REPORT) w]
puts $channel "instance\tmaster\tsetup_ps\thold_ps\tclock\tdrivers\tloads\tports\tnets"
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  # the timer names cells without the database's escapes
  set key [string map {\\ {}} $name]
  set clock [expr {[info exists clocked($key)] ? 1 : [info exists enable_tree($name)] ? 2 : 0}]
  set drivers {}
  set loads {}
  set ports {}
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      set clock 1
    }
    lappend nets [$net getName]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          lappend loads [[$other getInst] getName]
        }
      }
    } elseif {[$iterm isInputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [[$other getInst] getName]
        }
      }
    }
  }
  set cell_setup [expr {[info exists setup($key)] ? $setup($key) : "none"}]
  set cell_hold [expr {[info exists hold($key)] ? $hold($key) : "none"}]
  puts $channel [join [list $name [$master getName] $cell_setup $cell_hold $clock [join [lsort -unique $drivers] ,] \
    [join [lsort -unique $loads] ,] [join [lsort -unique $ports] ,] [join [lsort -unique $nets] ,]] \t]
  incr cells
}
close $channel
puts "cells written $cells, with slack [array size setup]"

# Slew at SS is held to 288 ps on every net, with scan_en free, as the flow
# holds it, since sign-off judges the scan tree too.
if {$corner eq "slow" && [info exists ::env(REPORT_SLEW)]} {
  unset_case_analysis [get_ports scan_en]
  set_max_transition 288 [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set violations {}
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)" [string trim $line]]} {
      lappend violations [lindex $line 0]
      puts "over its limit: $line"
    }
  }
  set channel [open [file rootname $::env(LAYOUT_REPORT)]_worst.txt a]
  puts $channel "electrical_violations [llength $violations]"
  foreach pin [lsort -unique $violations] {
    puts $channel "electrical_pin $pin"
  }
  close $channel
}
