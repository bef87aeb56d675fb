source [file join [file dirname [info script]] load_layout.tcl]
set corner [sta::cmd_corner]
set out $::env(POWER_OUT)
set mode $::env(POWER_MODE)

set ::clock_tree_built 1
read_sdc $::env(RFDAC_SDC)

set summary [open $out/$mode.txt w]
puts $summary "corner $::env(LAYOUT_CORNERS), [file tail $::env(LAYOUT_ODB)], [file tail $::env(RFDAC_SDC)]"

# leakage needs neither wires nor activity
if {$mode eq "leakage"} {
  set table [open $out/leakage.tsv w]
  puts $table "instance\tcell\tleakage"
  foreach cell [get_cells *] {
    if {[get_property $cell liberty_cell] eq ""} {
      continue
    }
    lassign [sta::instance_power $cell $corner] internal switching leakage total
    puts $table "[get_full_name $cell]\t[get_property $cell ref_name]\t$leakage"
  }
  close $table
  puts $summary "session complete"
  close $summary
  exit
}

# extracted wires
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef $out/power.spef
write_spef $spef
read_spef $spef
file delete $spef

# For a bound, masters are swapped in place on the extracted wires.
if {[info exists ::env(POWER_SWAPS)]} {
  set channel [open $::env(POWER_SWAPS)]
  set swapped 0
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] name from to
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
      utl::error FLW 769 "$name is not a $from in [file tail $::env(LAYOUT_ODB)]"
    }
    $inst swapMaster [[ord::get_db] findMaster $to]
    incr swapped
  }
  close $channel
  puts $summary "masters swapped $swapped"
}

# activity of the streaming window
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
sta::redirect_string_begin
report_activity_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set pins 0
set annotated 0
set unannotated {}
set listing 0
foreach line [split $annotation \n] {
  if {$listing} {
    if {[string trim $line] ne ""} {
      dict set unannotated [string map {\\ {}} [string trim $line]] 1
    }
  } elseif {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} {
    incr pins $count
    if {$source eq "saif"} {
      incr annotated $count
    }
  } elseif {[string match "Unannotated pins*" $line]} {
    set listing 1
  }
}
if {$pins == 0} {
  utl::error FLW 760 "no pin activity counted after read_saif"
}
puts $summary "pins $pins annotated $annotated"

# clk_dac's rate in the window's dump, which the report holds against the
# design's period: a bench that ran clk_dac at another period puts every rate
# of the window off by as much. The timer's own reading cannot tell, since it
# takes the rate of a clock's tree from the constraints.
set channel [open $::env(POWER_SAIF)]
set units {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15}
set unit ""
set duration ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s*\)} $line -> count name]} {
    set unit [expr {$count * [dict get $units $name]}]
  } elseif {[regexp {^\s*\(DURATION\s+(\d+)\s*\)} $line -> duration]} {
  } elseif {[regexp {^\s*\(clk_dac\s.*\(TC\s+(\d+)\)} $line -> toggles]} {
    if {$unit ne "" && $duration ne "" && $duration > 0} {
      puts $summary "clk_dac activity [format %.9g [expr {$toggles / ($duration * $unit)}]] saif"
    }
    break
  }
}
close $channel

# clock pins, those with a clock of the func mode on them
set clock_pins 0
set clock_annotated 0
foreach port [get_ports *] {
  if {[get_property $port clocks] ne ""} {
    incr clock_pins
    if {![dict exists $unannotated [string map {\\ {}} [get_full_name $port]]]} {
      incr clock_annotated
    }
  }
}

# power of every cell, with its kind and the clock on its outputs
set table [open $out/typical.tsv w]
puts $table "instance\tcell\tkind\tclock_output\tinternal\tswitching\tleakage\ttotal"
set registers {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[get_property $cell liberty_cell] eq ""} {
    puts $table "$name\t$master\tphysical\t0\t0\t0\t0\t0"
    continue
  }
  set kind cell
  set clock_output 0
  set data_pins {}
  foreach pin [get_pins -of_objects $cell] {
    set clocked [expr {[get_property $pin clocks] ne ""}]
    if {$clocked} {
      incr clock_pins
      if {![dict exists $unannotated [string map {\\ {}} [get_full_name $pin]]]} {
        incr clock_annotated
      }
    }
    if {[get_property $pin is_register_clock]} {
      set kind register
    } else {
      lappend data_pins $pin
    }
    if {$clocked && [get_property $pin direction] eq "output"} {
      set clock_output 1
    }
  }
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    set kind macro
  } elseif {$kind eq "register" && !$clock_output} {
    lappend registers $cell $data_pins
  }
  puts $table "$name\t$master\t$kind\t$clock_output\t[join [sta::instance_power $cell $corner] \t]"
}
close $table
puts $summary "clock pins $clock_pins annotated $clock_annotated"
puts $summary "design power [join [sta::design_power $corner] { }]"

# The part of a register's internal power that its clock pin causes is its
# internal power once every other pin stands still. Each such pin keeps its
# duty, because the clock pin's energy depends on the state of the others.
# The duties are all read first, since each change of activity makes the
# next read propagate the activities again.
set duties {}
foreach {cell data_pins} $registers {
  foreach pin $data_pins {
    lappend duties $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $duties {
  set_power_activity -pins $pin -activity 0 -duty $duty
}

set table [open $out/register_clock.tsv w]
puts $table "instance\tclock_internal"
foreach {cell data_pins} $registers {
  puts $table "[get_full_name $cell]\t[lindex [sta::instance_power $cell $corner] 0]"
}
close $table

# nets with their drivers and loads
set table [open $out/nets.tsv w]
puts $table "net\tdrivers\tloads"
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers port:[$bterm getName]
    } else {
      lappend loads port:[$bterm getName]
    }
  }
  puts $table "[$net getName]\t[join $drivers { }]\t[join $loads { }]"
}
close $table

puts $summary "session complete"
close $summary
