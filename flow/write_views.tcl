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

write_timing_model -corner $corner -library_name rfdac_$corner $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
