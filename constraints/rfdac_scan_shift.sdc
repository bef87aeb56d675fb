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

# clk_dac's period in ps in func, which bounds the resets and the crossings below: 941 for the
# standard grade, or CLK_DAC_PERIOD_PS of a speed grade, as in the func constraints
set dac_period 941
if {[info exists ::CLK_DAC_PERIOD_PS]} {
    set dac_period $::CLK_DAC_PERIOD_PS
} elseif {[info exists ::env(CLK_DAC_PERIOD_PS)]} {
    set dac_period $::env(CLK_DAC_PERIOD_PS)
}

# scan clocks, one on each clock port and asynchronous to each other
create_clock -name scan_clk_dac -period 10000 [need get_ports clk_dac]
create_clock -name scan_clk_rx -period 10000 [need get_ports clk_rx]
create_clock -name scan_clk_cfg -period 10000 [need get_ports clk_cfg]

# every scan multiplexer selects the chain
set_case_analysis 1 [need get_ports scan_en]

# environment, resets and crossings
set dac_clock scan_clk_dac
set cfg_clock scan_clk_cfg
source [file join $sdc_dir rfdac_common.sdc]

# port budgets, 40% of the period from the mean clock arrival
source /opt/signoff/sdc.tcl
set dac_timing [at_mean_arrival scan_clk_dac]
set rx_timing [at_mean_arrival scan_clk_rx]
set cfg_timing [at_mean_arrival scan_clk_cfg]
set budget 4000

# TX samples and lanes
# with no lane clock defined in shift, the lane clock pins are timed as outputs of scan_clk_dac
set dac_inputs [need get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}$dac_timing -min 0 $dac_inputs
set_input_delay {*}$dac_timing -max $budget $dac_inputs
set dac_outputs [need get_ports {lane_*_data[*] lane_*_clk}]
set_output_delay {*}$dac_timing -min 0 $dac_outputs
set_output_delay {*}$dac_timing -max $budget $dac_outputs

# RX pass-through
set rx_inputs [need get_ports {rx_in[*]}]
set_input_delay {*}$rx_timing -min 0 $rx_inputs
set_input_delay {*}$rx_timing -max $budget $rx_inputs
set rx_outputs [need get_ports {rx_out[*]}]
set_output_delay {*}$rx_timing -min 0 $rx_outputs
set_output_delay {*}$rx_timing -max $budget $rx_outputs

# register port
set cfg_inputs [need get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_timing -min 0 $cfg_inputs
set_input_delay {*}$cfg_timing -max $budget $cfg_inputs
set cfg_outputs [need get_ports {cfg_ack cfg_err cfg_rdata[*]}]
set_output_delay {*}$cfg_timing -min 0 $cfg_outputs
set_output_delay {*}$cfg_timing -max $budget $cfg_outputs

# scan ports, each against the clock of its own chain: the layout stitches chains 0 to 12
# on clk_dac, 13 and 14 on clk_rx and 15 on clk_cfg
foreach {first last timing} [list 0 12 $dac_timing 13 14 $rx_timing 15 15 $cfg_timing] {
    for {set chain $first} {$chain <= $last} {incr chain} {
        set scan_input [need get_ports "scan_in\[$chain\]"]
        set scan_output [need get_ports "scan_out\[$chain\]"]
        set_input_delay {*}$timing -min 0 $scan_input
        set_input_delay {*}$timing -max $budget $scan_input
        set_output_delay {*}$timing -min 0 $scan_output
        set_output_delay {*}$timing -max $budget $scan_output
    }
}
