# uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clocks after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [need get_ports {clk_dac clk_rx clk_cfg}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [need all_inputs -no_clocks]
set_load 5 [need all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM and register-file views are typical only, so their delays take 10%
set_timing_derate -cell_delay -early 0.90 [need get_lib_cells */fake*]
set_timing_derate -cell_delay -late 1.10 [need get_lib_cells */fake*]

# reset inputs
# Each reset is asynchronous and reaches only the two stages of its own synchronizer, so it is
# bounded rather than timed to a clock. One clk_dac period keeps the wire from the pin short, and
# removal is not checked because the synchronizer absorbs a release near the clock edge. The zero
# input delays only give the timer a start and add nothing to the bound.
set_input_delay 0 -clock [need get_clocks $dac_clock] [need get_ports rst_dac_n]
set_input_delay 0 -clock [need get_clocks $cfg_clock] [need get_ports rst_cfg_n]
set_max_delay $dac_period -ignore_clock_latency -from [need get_ports rst_dac_n]
set_false_path -hold -from [need get_ports rst_dac_n]
set_max_delay $dac_period -ignore_clock_latency -from [need get_ports rst_cfg_n]
set_false_path -hold -from [need get_ports rst_cfg_n]

# register port and DAC domains
# The two clocks are asynchronous and meet only at two-stage bit synchronizers and at the table
# handshake, whose address, data and snapshot are held while the request or acknowledge level
# crosses. Each direction is bounded to one clk_dac period, the shorter one, without clock latency,
# so held data settles before the far side can act on the synchronized level. Hold is not checked
# because the far side never samples held data while it changes. Scan shift keeps the same bound,
# since the flip-flops still check their D pins there.
set_max_delay $dac_period -ignore_clock_latency -from [need get_clocks $cfg_clock] -to [need get_clocks $dac_clock]
set_false_path -hold -from [need get_clocks $cfg_clock] -to [need get_clocks $dac_clock]
set_max_delay $dac_period -ignore_clock_latency -from [need get_clocks $dac_clock] -to [need get_clocks $cfg_clock]
set_false_path -hold -from [need get_clocks $dac_clock] -to [need get_clocks $cfg_clock]
