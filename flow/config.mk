export PLATFORM = asap7
export DESIGN_NAME = rfdac
export DESIGN_NICKNAME = rfdac

# libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(foreach macro,$(RFDAC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(RFDAC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/outline.tcl
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# signal routing up to M7, the supply mesh takes M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/global_place_post.tcl

# timing at both corners, the macros' typical views in each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# clock tree, in SLVT buffers: left to choose, the tree builder took RVT
# and added about 100 ps of insertion to clk_dac. Leaves of BUFx4 driving
# twenty flops gave clock pins 76 ps of slew at TT, over the 60 ps limit, so
# the smallest buffer is BUFx6f and the leaf clusters are kept small.
export CTS_BUF_LIST = BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
                      BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 40
export PRE_CTS_TCL = $(DESIGN_DIR)/clock_prepare.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/clock_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MIN_CLK_ROUTING_LAYER = M5
export SETUP_SLACK_MARGIN = 0
# Sign-off's extraction left rx_in's hold at FF 1 to 2 ps under the flow's
# estimate, so hold is repaired to 10 ps here for 5 ps at sign-off.
export HOLD_SLACK_MARGIN = 10

# finishing
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_setup.tcl
