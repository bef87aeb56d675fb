set_units -time ps -capacitance fF

# stop on a query that matches nothing
proc need {command args} {
    set found [$command {*}$args]
    if {![llength $found]} {
        error "$command $args matched nothing"
    }
    return $found
}

# the flow reads a copy of this file from its results folder, so RFDAC_SDC_DIR may name this folder
set sdc_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(RFDAC_SDC_DIR)]} {
    set sdc_dir $::env(RFDAC_SDC_DIR)
}

# clk_dac's period in ps: 941 (1.0625 GHz) for the standard grade. A speed grade sets CLK_DAC_PERIOD_PS
# as a Tcl or environment variable: the flow takes it from the grade's settings, and sign-off from the
# mode's variables in the grade's configuration.
set dac_period 941
if {[info exists ::CLK_DAC_PERIOD_PS]} {
    set dac_period $::CLK_DAC_PERIOD_PS
} elseif {[info exists ::env(CLK_DAC_PERIOD_PS)]} {
    set dac_period $::env(CLK_DAC_PERIOD_PS)
}

# clk_dac and the forwarded lane clocks
create_clock -name clk_dac -period $dac_period [need get_ports clk_dac]
foreach lane {ie io qe qo} {
    create_generated_clock -name lane_${lane}_clk -source [need get_ports clk_dac] -master_clock clk_dac \
        -divide_by 1 -invert [need get_ports lane_${lane}_clk]
}

# clk_rx, which meets no other clock
create_clock -name clk_rx -period 1017 [need get_ports clk_rx]

# clk_cfg
create_clock -name clk_cfg -period 10000 [need get_ports clk_cfg]

# scan shift is off, so every scan multiplexer passes functional data
set_case_analysis 0 [need get_ports scan_en]

# environment, resets and crossings
set dac_clock clk_dac
set cfg_clock clk_cfg
source [file join $sdc_dir rfdac_common.sdc]

# Until the tree is built the lane clocks are ideal and leave out their forwarding chains, so they
# carry 91 ps, the first sizing of each chain at SS. The trimmed chains take about 70 ps, and the
# windows are judged only once the tree is built. Propagated clocks ignore this latency.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency 91 [need get_clocks lane_*_clk]
}

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set dac_timing [at_mean_arrival clk_dac]
set rx_timing [at_mean_arrival clk_rx]
set cfg_timing [at_mean_arrival clk_cfg]

# TX samples
set samples [need get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}$dac_timing -min 0 $samples
set_input_delay {*}$dac_timing -max 420 $samples

# lane windows at the pins
foreach lane {ie io qe qo} {
    set data [need get_ports lane_${lane}_data[*]]
    set_output_delay -clock lane_${lane}_clk -clock_fall -min 35 $data
    set_output_delay -clock lane_${lane}_clk -clock_fall -max -35 $data
}

# The window is centred on the lane clock's falling edge that comes from the same clk_dac edge as
# the launch, so setup is moved back one cycle to that edge and hold is moved with it. The lane
# clock is clk_dac inverted, which the testbench checks on every edge of every run, and the window
# is derived in the plan (Blueberry-RFDAC plan, section Lane window).
set_multicycle_path 0 -setup -from [need get_clocks clk_dac] -to [need get_clocks lane_*_clk]
set_multicycle_path -1 -hold -from [need get_clocks clk_dac] -to [need get_clocks lane_*_clk]

# RX pass-through
set rx_inputs [need get_ports {rx_in[*]}]
set_input_delay {*}$rx_timing -min 0 $rx_inputs
set_input_delay {*}$rx_timing -max 520 $rx_inputs
set rx_outputs [need get_ports {rx_out[*]}]
set_output_delay {*}$rx_timing -min 0 $rx_outputs
set_output_delay {*}$rx_timing -max 520 $rx_outputs

# register port
set cfg_inputs [need get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_timing -min 0 $cfg_inputs
set_input_delay {*}$cfg_timing -max 4500 $cfg_inputs
set cfg_outputs [need get_ports {cfg_ack cfg_err cfg_rdata[*]}]
set_output_delay {*}$cfg_timing -min 0 $cfg_outputs
set_output_delay {*}$cfg_timing -max 4500 $cfg_outputs

# scan ports, each against the clock of its own chain: the layout stitches chains 0 to 12
# on clk_dac, 13 and 14 on clk_rx and 15 on clk_cfg
foreach {first last timing budget} [list 0 12 $dac_timing [expr {$dac_period * 4 / 10.0}] 13 14 $rx_timing 406.8 15 15 $cfg_timing 4000] {
    for {set chain $first} {$chain <= $last} {incr chain} {
        set scan_input [need get_ports "scan_in\[$chain\]"]
        set scan_output [need get_ports "scan_out\[$chain\]"]
        set_input_delay {*}$timing -min 0 $scan_input
        set_input_delay {*}$timing -max $budget $scan_input
        set_output_delay {*}$timing -min 0 $scan_output
        set_output_delay {*}$timing -max $budget $scan_output
    }
}

# The timer times each lane clock pin as data launched by the lane clock's own edges and
# captured by clk_dac. Each edge must reach its pin between 15 and 135 ps after the mean clk_dac
# arrival at the registers: a band of the 120 ps allowed between the four lane clocks, centred on
# 75 ps, between the 55 ps (FF) and 90 ps (SS) by which the forwarding chain follows the leaf net
# (Blueberry-RFDAC plan, section Lane window). The falling edge leaves with the rising clk_dac edge, so its setup check falls one period
# later and its hold check on the same edge. The rising edge leaves with the falling clk_dac edge,
# half a period away from both of them.
set period $dac_period
set earliest 15
set latest 135
set lane_clocks [need get_ports lane_*_clk]
set_output_delay {*}$dac_timing -fall -max [expr {$period - 28 - $latest}] $lane_clocks
set_output_delay {*}$dac_timing -fall -min [expr {8 - $earliest}] $lane_clocks
set_output_delay {*}$dac_timing -rise -max [expr {$period / 2.0 - 28 - $latest}] $lane_clocks
set_output_delay {*}$dac_timing -rise -min [expr {8 - $earliest - $period / 2.0}] $lane_clocks
