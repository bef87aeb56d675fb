set corner $::env(VIEW_CORNER)
set ::env(LAYOUT_CORNERS) $corner
source [file join [file dirname [info script]] load_layout.tcl]

# The timing view must not carry the SDC's input drivers, or every arc from
# a port takes the driver's delay and the integrator's own drivers count
# twice, so the constraints are read from copies without set_driving_cell.
set sdc_dir [file dirname $::env(RFDAC_SDC)]
set copy_dir $::env(VIEW_SDC_DIR)
file mkdir $copy_dir
foreach sdc [glob -directory $sdc_dir *.sdc] {
  set channel [open $sdc]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
  if {[llength $kept] == [llength $lines] && [file tail $sdc] eq "rfdac_common.sdc"} {
    utl::error FLW 990 "no set_driving_cell found in $sdc"
  }
  set channel [open [file join $copy_dir [file tail $sdc]] w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
}
set ::env(RFDAC_SDC_DIR) $copy_dir
set ::clock_tree_built 1
read_sdc [file join $copy_dir [file tail $::env(RFDAC_SDC)]]

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
read_spef $::env(VIEW_SPEF)

# The view must time a gate whose inputs share one net as sign-off's timer
# does, one input at a time. The setting for that belongs to the router and
# comes from tools/; without it the register port's hold arcs came out up
# to 16 ps longer than flat timing gives.
if {[info exists ::env(VIEW_TIMING_HOOK)] && $::env(VIEW_TIMING_HOOK) ne ""} {
  source $::env(VIEW_TIMING_HOOK)
}
write_timing_model -corner $corner -library_name rfdac_$corner $::env(VIEW_LIB)

# Every occupied layer comes out obstructed over the whole block. Signals
# use M1 to M7 only, so M8 keeps obstructions just where the block has its
# own supply shapes and M9 none, and the SoC can route over the block
# between them and reach the M9 supply pins.
proc microns {value dbu} {
  if {$value % ($dbu / 1000) != 0} {
    utl::error FLW 991 "$value is off the 1 nm grid of the abstract"
  }
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc write_abstract {file} {
  write_abstract_lef -bloat_occupied_layers $file

  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set own {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        if {"M8" in $layers} {
          lappend own [format "      RECT  %s %s %s %s ;" \
            [microns [expr {[$box xMin] - [$die xMin]}] $dbu] [microns [expr {[$box yMin] - [$die yMin]}] $dbu] \
            [microns [expr {[$box xMax] - [$die xMin]}] $dbu] [microns [expr {[$box yMax] - [$die yMin]}] $dbu]]
        }
      }
    }
  }
  if {[llength $own] == 0} {
    utl::error FLW 992 "the block has no M8 supply shapes"
  }

  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set inside 0
  set layer ""
  set dropped {}
  foreach text $lines {
    set word [lindex [string trim $text] 0]
    if {$word eq "OBS"} {
      set inside 1
    } elseif {$inside && $word eq "END"} {
      lappend kept "    LAYER M8 ;" {*}$own
      set inside 0
    } elseif {$inside && $word eq "LAYER"} {
      set layer [lindex [string trim $text] 1]
    }
    if {$inside && $layer in {M8 M9}} {
      if {$word ne "LAYER"} {
        lappend dropped $layer
      }
      continue
    }
    lappend kept $text
  }
  if {[lsort -unique $dropped] ne {M8 M9}} {
    utl::error FLW 993 "expected obstructions over M8 and M9 in $file, found them on [lsort -unique $dropped]"
  }
  set channel [open $file w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
}

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract $::env(VIEW_LEF)
}
