source [file join [file dirname [info script]] lanes.tcl]
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# chain order as stitched
set expected {}
set clocks {}
set channel [open $::env(SCAN_CHAIN_FILE)]
foreach line [split [read -nonewline $channel] "\n"] {
  set fields [split $line "\t"]
  if {[llength $fields] != 4} {
    utl::error FLW 990 "unreadable chain line: $line"
  }
  lassign $fields chain position name clock
  dict lappend expected $chain $name
  dict set clocks $chain $clock
}
close $channel

# The next scan flop or port after a net, searched through buffers and
# inverters past the functional loads: {port name inversions} or
# {flop instance inversions}. Exactly one must be found.
proc next_stage {block net} {
  set found {}
  set queue [list [list $net 0]]
  for {set visited 0} {[llength $queue] > 0 && $visited < 256} {incr visited} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[single_stage $inst]} {
        lappend queue [list [[output_iterm $inst] getNet] \
          [expr {$inversions + [string match INV* [[$inst getMaster] getName]]}]]
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 991 "[llength $found] scan inputs or outputs follow one flop"
  }
  return [lindex $found 0]
}

# Each chain is traced from its scan input. A flop drives the chain from QN
# directly or, in the lanes, through its tap, which shares the QN net.
proc scan_output_net {block inst} {
  set net [[$inst findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    if {[string match scan_tap_* [[$iterm getInst] getName]]} {
      return [[output_iterm [$iterm getInst]] getNet]
    }
  }
  return $net
}

set channel [open $::env(LAYOUT_REPORT) w]
puts $channel "chain  flops  inverting stages  clock"
dict for {chain names} $expected {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set found {}
  set inversions 0
  while 1 {
    lassign [next_stage $block $net] kind stage stages
    incr inversions $stages
    if {$kind eq "port"} {
      if {$stage ne "scan_out\[$chain\]"} {
        utl::error FLW 994 "chain $chain ends at port $stage"
      }
      break
    }
    lappend found [string map {\\ {}} [$stage getName]]
    # every scan flop has only QN, so each one inverts
    incr inversions
    set net [scan_output_net $block $stage]
  }
  if {$found ne $names} {
    utl::error FLW 996 "chain $chain differs from the chain file after [llength $found] flops"
  }
  puts $channel [format "%5s %6d %17d  %s" $chain [llength $found] $inversions [dict get $clocks $chain]]
}

# the scan enable tree
set enable [[$block findBTerm scan_en] getNet]
set buffers 0
set loads 0
set nets [list $enable]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[single_stage $inst]} {
      incr buffers
      lappend nets [[output_iterm $inst] getNet]
    } else {
      incr loads
    }
  }
}
puts $channel "scan_en: $buffers buffers and inverters, $loads loads"
close $channel
