rtl/bit_synchronizer.v
rtl/reset_synchronizer.v
rtl/clock_gate.v
rtl/clock_forward.v
rtl/rx_passthrough.v
rtl/lane_output.v
rtl/input_align.v
rtl/cfg_port.v
rtl/table_access.v
rtl/sram_droop.v
rtl/sram_cell_error.v
rtl/predistorter.v
rtl/encoder_node.v
rtl/encoder.v
rtl/error_adder.v
rtl/rfdac.v
