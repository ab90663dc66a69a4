D2C_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export D2C_ROOT
export D2C_SCRIPTS = $(D2C_ROOT)/flow/scripts
export D2C_CONSTRAINTS = $(D2C_ROOT)/flow/constraints

export DESIGN_NAME = d2c_top
export DESIGN_NICKNAME = d2c_top
export PLATFORM = asap7

# SYNTHESIS
# The Makefile passes the top's own RTL. The lane's Liberty view makes d2c_lane a black box. Its abstract and one
# Liberty view a corner are written from the lane's database by views.tcl.
export D2C_LANE_VIEWS ?= $(D2C_ROOT)/build/flow/d2c_top/lane
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(D2C_CONSTRAINTS)/d2c_top.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(D2C_LANE_VIEWS)/d2c_lane.lef
export ADDITIONAL_LIBS = $(D2C_LANE_VIEWS)/d2c_lane_slow.lib

# Both corners are loaded in every OpenROAD stage, each with the lane's view of that corner. The SRAM's view is
# loaded too, although only the lanes hold SRAMs, because the SDC derates it by name.
export CORNERS = slow fast
D2C_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(D2C_LANE_VIEWS)/d2c_lane_slow.lib $(D2C_SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(D2C_LANE_VIEWS)/d2c_lane_fast.lib $(D2C_SRAM_LIB)

# FLOORPLAN
# The die follows from the lane's size: a west strip for the skids, six lanes with their channels, an east strip for
# packing, FIFOs and merge, and a north strip for the top's ring node. top_floorplan.tcl places the lanes from the
# same figures.
export D2C_WEST_STRIP = 8
export D2C_EAST_STRIP = 20
export D2C_SOUTH_STRIP = 4
export D2C_NORTH_STRIP = 12
export D2C_LANE_CHANNEL = 10
D2C_OUTLINE := $(shell python3 $(D2C_SCRIPTS)/top_outline.py $(D2C_LANE_VIEWS)/d2c_lane.lef --west $(D2C_WEST_STRIP) \
  --east $(D2C_EAST_STRIP) --south $(D2C_SOUTH_STRIP) --north $(D2C_NORTH_STRIP) --channel $(D2C_LANE_CHANNEL) \
  --margin 1.08)
ifneq ($(.SHELLSTATUS),0)
  $(error top_outline.py could not size the die from $(D2C_LANE_VIEWS)/d2c_lane.lef)
endif
export DIE_AREA = $(wordlist 1,4,$(D2C_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(D2C_OUTLINE))
export MACRO_PLACEMENT_TCL = $(D2C_SCRIPTS)/top_floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(D2C_SCRIPTS)/top_pdn.tcl
export LAYER_PARASITICS_FILE = $(D2C_SCRIPTS)/top_layer_rc.tcl

# PLACEMENT
# The lanes block M1 to M6 over four fifths of the die, so the placer's congestion estimate overflows there whatever
# the top's cells do, and routability-driven placement only inflates cells.
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_IO_PLACEMENT_TCL = $(D2C_SCRIPTS)/top_pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(D2C_SCRIPTS)/top_scan_insert.tcl
export POST_GLOBAL_PLACE_TCL = $(D2C_SCRIPTS)/top_place_post.tcl
# Port buffering and the design repair after global placement see test_mode free, so that its net is buffered.
export PRE_GLOBAL_PLACE_TCL = $(D2C_SCRIPTS)/top_test_mode.tcl
export PRE_RESIZE_TCL = $(D2C_SCRIPTS)/top_test_mode.tcl
export D2C_FLOW_SDC = $(SDC_FILE)

# Each chain runs through the six lanes as the RTL joins them, and the top's segment follows u_lane5 to scan_out.
export D2C_SCAN_ORDER = $(WORK_HOME)/scan_chains.txt

# CLOCK TREE AND REPAIR
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(D2C_SCRIPTS)/top_cts_pre.tcl
export POST_CTS_TCL = $(D2C_SCRIPTS)/top_cts_post.tcl
export HOLD_SLACK_MARGIN = 15
export TNS_END_PERCENT = 100
# The top's few ungated registers lie far apart, and leaves that the builder left long were buffered afterwards
# without balance (up to 250 ps late). Buffers every 60 um while the tree is built keep them within 100 ps.
export CTS_ARGS = -sink_clustering_enable -distance_between_buffers 60 -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L

# ROUTING
# M2 is held back in the global route as in the lane (grt_layers.tcl). Run 010's first detailed-route round left
# 9,355 violations, 1,635 of them M2 end-of-line keep-outs.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(D2C_SCRIPTS)/grt_layers.tcl
# Routed wires come out longer than the global route's. Run 013 left 42 pins over the 320 ps slew limit at the slow
# corner (0.401 ns at worst) with no margin, and run 015 left 5 at 0.324 ns with a fifth. On run 015's worst net
# (net3755, 160 um, mostly M3) the extracted slew was 1.43 times the global route's estimate (227 against 324 ps), so
# repair at global route needs 30% in hand to bring it under the limit.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
# The stack keep-outs also kept out fill, and the rows' wells broke under them (run 013): they go before fill.
export PRE_FILLCELL_TCL = $(D2C_SCRIPTS)/top_fill_pre.tcl

# FINISHING
# The lanes' layout comes from the lane's own run. rules.mk passes its path, which a test of the merge may replace.
export D2C_LANE_GDS ?= $(D2C_ROOT)/build/flow/d2c_lane/results/asap7/d2c_lane/base/6_final.gds
export ADDITIONAL_GDS = $(D2C_LANE_GDS)
