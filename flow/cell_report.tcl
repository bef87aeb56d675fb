set start [clock seconds]

# inputs
foreach name {REPORT_DEF REPORT_LEFS REPORT_FILE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 830 "$name is not set"
  }
}
foreach file [concat $::env(REPORT_LEFS) $::env(REPORT_DEF)] {
  if {![file readable $file]} {
    utl::error FLW 831 "cannot read $file"
  }
}
set limit 32.0
if {[info exists ::env(SLVT_LIMIT)] && $::env(SLVT_LIMIT) ne ""} {
  set limit $::env(SLVT_LIMIT)
}
if {![string is double -strict $limit] || $limit < 0 || $limit > 100} {
  utl::error FLW 832 "SLVT_LIMIT $limit is no percentage"
}

foreach lef $::env(REPORT_LEFS) {
  read_lef $lef
}
# the back end may rewrite the layout while it is read
set def_stamp [list [file mtime $::env(REPORT_DEF)] [file size $::env(REPORT_DEF)]]
read_def $::env(REPORT_DEF)
if {[list [file mtime $::env(REPORT_DEF)] [file size $::env(REPORT_DEF)]] ne $def_stamp} {
  utl::error FLW 837 "$::env(REPORT_DEF) changed while it was read"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  utl::error FLW 833 "$::env(REPORT_DEF) holds no instances"
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0} {
  utl::error FLW 834 "$::env(REPORT_DEF) has no core area"
}

# instances by master, then kind, Vt and area once a master
set per_master [dict create]
set unplaced 0
foreach inst [$block getInsts] {
  dict incr per_master [[$inst getMaster] getName]
  if {![$inst isPlaced]} {
    incr unplaced
  }
}

set kinds {logic tap filler decap macro}
set flavours {LVT RVT SLVT other}
foreach kind $kinds {
  set area($kind) 0.0
  foreach flavour $flavours {
    set count($kind,$flavour) 0
  }
}
set db [ord::get_db]
dict for {name instances} $per_master {
  set master [$db findMaster $name]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set kind tap
  } elseif {[string match DECAP* $name]} {
    set kind decap
  } elseif {$type eq "CORE_SPACER"} {
    set kind filler
  } else {
    set kind logic
  }
  switch -regexp -matchvar match -- $name {
    {_ASAP7_75t_SL$} { set flavour SLVT }
    {_ASAP7_75t_L$} { set flavour LVT }
    {_ASAP7_75t_R$} { set flavour RVT }
    default { set flavour other }
  }
  if {$kind ne "macro" && $flavour eq "other"} {
    utl::error FLW 835 "$name is a standard cell of no known Vt"
  }
  incr count($kind,$flavour) $instances
  set area($kind) [expr {$area($kind) + $instances * double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

proc total {kinds flavours} {
  set sum 0
  foreach kind $kinds {
    foreach flavour $flavours {
      incr sum $::count($kind,$flavour)
    }
  }
  return $sum
}

set channel [open $::env(REPORT_FILE) w]
proc line {text} {
  puts $::channel $text
}

set def_time [clock format [file mtime $::env(REPORT_DEF)] -format {%Y-%m-%d %H:%M:%S} -gmt 1]
line "Cells of [$block getName]"
line ""
line "layout  $::env(REPORT_DEF) of $def_time UTC"
line [format "core    %.3f x %.3f um, %.1f um2" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
line ""
line "kind         instances        LVT        RVT       SLVT    area (um2)"
set titles {logic "logic cells" tap "taps" filler "fillers" decap "decaps" macro "macros"}
foreach kind $kinds {
  set row [list [dict get $titles $kind] [total $kind $flavours]]
  foreach flavour {LVT RVT SLVT} {
    lappend row $count($kind,$flavour)
  }
  line [format "%-12s %9d %10d %10d %10d %13.1f" {*}$row $area($kind)]
}
line ""

# Logic cells exclude taps, fillers and decaps. The second share counts
# every standard cell, those three included.
set logic [total logic $flavours]
set logic_slvt $count(logic,SLVT)
set cells [total {logic tap filler decap} $flavours]
set cells_slvt [total {logic tap filler decap} SLVT]
if {$logic == 0} {
  utl::error FLW 836 "$::env(REPORT_DEF) holds no logic cells"
}
set logic_share [expr {100.0 * $logic_slvt / $logic}]
set cells_share [expr {100.0 * $cells_slvt / $cells}]

# utilization as sign-off takes it: cells, taps and macros over the core, no fillers or decaps
set used [expr {$area(logic) + $area(tap) + $area(macro)}]
set utilization [expr {100.0 * $used / $core_area}]
line [format "cell area %.1f um2, taps %.1f um2, macros %.1f um2 (%d), utilization %.1f%% of the core" \
  $area(logic) $area(tap) $area(macro) [total macro $flavours] $utilization]
line ""

set passed 0
set failed 0
proc verdict {ok text} {
  if {$ok} {
    incr ::passed
    set text "PASS $text"
  } else {
    incr ::failed
    set text "FAIL $text"
  }
  line $text
  puts $text
}

verdict [expr {$logic_share <= $limit}] [format \
  "SLVT share of logic cells: %.2f%% (%d of %d, taps, fillers and decaps not counted), at most %s%%" \
  $logic_share $logic_slvt $logic $limit]
verdict [expr {$cells_share <= $limit}] [format \
  "SLVT share of all standard cells: %.2f%% (%d of %d, taps, fillers and decaps counted), at most %s%%" \
  $cells_share $cells_slvt $cells $limit]
verdict [expr {$unplaced == 0}] "placement: $unplaced of [llength [$block getInsts]] instances unplaced"
verdict [expr {$utilization > 0 && $utilization < 100}] [format \
  "utilization: %.1f%% of %.1f um2 (cells, taps and macros), below 100%%" $utilization $core_area]

line ""
set seconds [expr {[clock seconds] - $start}]
if {$failed == 0 && $passed > 0} {
  line "PASS cells: $passed checks passed ($seconds s)"
} else {
  line "FAIL cells: $failed of [expr {$passed + $failed}] checks failed ($seconds s)"
}
close $channel
if {$failed > 0 || $passed == 0} {
  exit 1
}
