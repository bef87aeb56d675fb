set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# slow corner, every threshold, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# DFFHQx4 and DFFLQx4 have no scan twin, and the platform bars the rest
set_dont_use $::env(SYNTH_DONT_USE)

# registers pair by name with the RTL for the sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(DESIGN_TOP) -parameter SECOND_ORDER_LEVELS=$::env(SECOND_ORDER_LEVELS) \
  {*}$::env(RTL_FILES)
link_design

# an instantiated clock gate that is always enabled is kept only under dont_touch
set clock_gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# Synthesis would share one inverter among the four lane clocks, so each lane's
# forwarding cell is kept where the RTL puts it.
set forwarding [get_cells -hierarchical *clock_forward*]
if {[llength $forwarding] > 0} {
  set_dont_touch $forwarding
}

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 5 > $out_dir/checks.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_memories > $out_dir/memories.txt
write_register_record -flat $out_dir/registers.tsv

write_netlist -flat $out_dir/$::env(DESIGN_TOP).v
