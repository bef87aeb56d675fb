source [file join [file dirname [info script]] load_layout.tcl]
source [file join [file dirname [info script]] lanes.tcl]
source [file join [file dirname [info script]] forwarding.tcl]

# Each lane's forwarding chain is sized once more on the routed block, with
# the router's wires extracted and one corner loaded a session, since with
# both corners in one session the lane clocks' latency mixes them. The
# measure step writes every candidate's window slack at its corner, and the
# apply step keeps for each lane the candidate whose worst side over both
# corners is largest, then legalizes and routes the changed cells again.
set mode $::env(TRIM_MODE)
set block [ord::get_db_block]
set db [ord::get_db]

proc chain_masters {lane} {
  return [lmap inst [forward_chain $lane] {[$inst getMaster] getName}]
}

# Sizes only, so that every net and its extracted wire stay as routed.
proc candidates {stages} {
  set sizes [dict create \
    INV {INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL INVx4_ASAP7_75t_SL} \
    BUF {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL}]
  set found [list {}]
  foreach stage $stages {
    set choices [dict get $sizes [string range $stage 0 2]]
    set next {}
    foreach partial $found {
      foreach choice $choices {
        lappend next [concat $partial $choice]
      }
    }
    set found $next
  }
  return $found
}

# slack of each row of a table by key, all corners in a list
proc read_tables {tables width} {
  set found [dict create]
  foreach table $tables {
    set channel [open $table]
    foreach row [split [string trim [read $channel]] "\n"] {
      set fields [split $row "\t"]
      set values [lrange $fields end-1 end]
      foreach value $values {
        if {[llength $fields] != $width || ![string is double -strict $value]} {
          utl::error FLW 973 "unreadable row in $table: $row"
        }
      }
      dict lappend found [lrange $fields 0 end-2] {*}$values
    }
    close $channel
  }
  return $found
}

proc resize_chain {lane masters} {
  foreach inst [forward_chain $lane] master $masters {
    if {[[$inst getMaster] getName] ne $master} {
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setDoNotTouch 1
    }
  }
}

if {$mode eq "measure"} {
  set ::clock_tree_built 1
  read_sdc $::env(RFDAC_SDC)
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set spef [file rootname $::env(LAYOUT_REPORT)].spef
  write_spef $spef
  read_spef $spef

  # The lanes are independent, so all four try their candidates at once.
  set lists [dict create]
  set count 0
  foreach lane $::lanes {
    set shape [regsub -all {x[0-9a-z]+_ASAP7_75t_SL} [chain_masters $lane] {}]
    dict set lists $lane [candidates $shape]
    set count [expr {max($count, [llength [dict get $lists $lane]])}]
  }
  set channel [open $::env(LAYOUT_REPORT) w]
  for {set index 0} {$index < $count} {incr index} {
    set tried {}
    foreach lane $::lanes {
      set candidate [lindex [dict get $lists $lane] $index]
      if {$candidate ne ""} {
        resize_chain $lane $candidate
        lappend tried $lane $candidate
      }
    }
    foreach {lane candidate} $tried {
      lassign [lane_window $lane] setup hold
      puts $channel [format "%s\t%s\t%.2f\t%.2f" $lane [join $candidate " "] $setup $hold]
    }
  }
  close $channel
  exit
}

# apply: slack of each candidate at every corner
set tables [dict create]
dict for {key values} [read_tables $::env(TRIM_TABLES) 4] {
  lassign $key lane candidate
  dict set tables [list $lane [split $candidate " "]] $values
}

set channel [open $::env(LAYOUT_REPORT) w]
set changed {}
foreach lane $::lanes {
  set before [chain_masters $lane]
  set best ""
  set best_score -1e9
  dict for {key values} $tables {
    lassign $key name candidate
    if {$name ne $lane} {
      continue
    }
    if {[llength $values] != 2 * [llength $::env(TRIM_TABLES)]} {
      utl::error FLW 974 "lane $lane candidate $candidate is not in every table"
    }
    set score [tcl::mathfunc::min {*}$values]
    if {$score > $best_score} {
      set best_score $score
      set best $candidate
    }
  }
  if {$best eq ""} {
    utl::error FLW 975 "no candidate for lane $lane"
  }
  set now [dict get $tables [list $lane $before]]
  puts $channel [format "lane %s: %s, worst side %.1f ps, to %s, worst side %.1f ps" $lane \
    [join [lmap master $before {regsub {_ASAP7_75t_SL} $master {}}] " "] [tcl::mathfunc::min {*}$now] \
    [join [lmap master $best {regsub {_ASAP7_75t_SL} $master {}}] " "] $best_score]
  puts $channel "  slack setup/hold by corner before: [join $now { }]"
  puts $channel "  slack setup/hold by corner after:  [join [dict get $tables [list $lane $best]] { }]"
  if {$best ne $before} {
    resize_chain $lane $best
    lappend changed {*}[forward_chain $lane]
  }
}
close $channel

if {[llength $changed] > 0} {
  # only the resized cells may move
  remove_fillers
  set status [dict create]
  foreach inst $changed {
    dict set status $inst [$inst getPlacementStatus]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $status $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  dict for {inst kept} $status {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  dict for {inst kept} $status {
    $inst setPlacementStatus $kept
  }
  check_placement -verbose

  global_route -start_incremental
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  set markers [file rootname $::env(LAYOUT_REPORT)]_drc.rpt
  detailed_route -output_drc $markers -verbose 0
  if {[file size $markers] > 0} {
    utl::error FLW 976 "the rerouted chains leave router violations, listed in $markers"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
}
write_db $::env(TRIM_ODB)
