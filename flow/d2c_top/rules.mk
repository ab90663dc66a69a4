# The top's own modules. The lanes are hard macros, so d2c_lane and the units under it stay out.
TOP_MODULES := d2c_top d2c_skid d2c_pack d2c_fifo d2c_merge d2c_ring_node d2c_top_regs d2c_core_handshake \
  d2c_reset_sync d2c_sync d2c_clock_gate
TOP_RTL ?= $(patsubst %,rtl/%.sv,$(TOP_MODULES))

# The top's clock-tree and fill hooks join the digests of the stages that run them, so an edit reruns only those.
top_CTS_SCRIPTS := $(SCRIPTS)/top_cts_pre.tcl $(SCRIPTS)/top_cts_post.tcl $(SCRIPTS)/top_lanes.tcl \
  $(SCRIPTS)/top_scan_chains.tcl
top_ROUTE_SCRIPTS := $(SCRIPTS)/top_fill_pre.tcl

# The top's ECO reroutes the nets that it edits, as the lane's does. Run 015's ECO route found some 570 spacing
# markers on wires that it never touched and stopped on DRT-1231; they came from the clock nets' non-default rules,
# which the ECO now lifts from every net that keeps its wires. Run 017 kept every wire, and its hold misses at the
# lane boundary, which the global route's estimate read 17 ps better than the extraction, needed buffers.
top_ECO_ROUTE := 1
# Sign-off's 60 ps clock slew limit is kept by the ECO at the slow corner, where the top's leaves are slowest.
top_ECO_CLOCK_SLEW := 60

$(eval $(call level,top,d2c_top,$(TOP_RTL)))

# LANE VIEWS
# The top reads the lane as a hard macro, written from the lane's placed database until a later stage is named.
LANE_VIEW_STAGE ?= place
lane_view_source_place := 3_3_place_gp
lane_view_source_detail := 3_place
lane_view_source_cts := 4_cts
lane_view_source_final := 6_final
LANE_DB ?= $(lane_RESULTS)/$(lane_view_source_$(LANE_VIEW_STAGE)).odb
LANE_VIEWS ?= $(abspath $(BUILD)/d2c_top/lane)
LANE_VIEW_FILES := $(LANE_VIEWS)/d2c_lane.lef $(LANE_VIEWS)/d2c_lane_slow.lib $(LANE_VIEWS)/d2c_lane_fast.lib \
  $(LANE_VIEWS)/d2c_lane_typical.lib $(LANE_VIEWS)/d2c_lane_slow.clock

$(lane_RESULTS)/$(lane_view_source_$(LANE_VIEW_STAGE)).odb: $(lane_STAMPS)/$(LANE_VIEW_STAGE).done ;

# One session a corner, each with only that corner's Liberty loaded. The views serve the top's func timing, so they
# are written from the lane's func constraints, where test_mode holds the reset bypass out of the paths.
$(LANE_VIEWS)/d2c_lane_%.lib: $(LANE_DB) $(SCRIPTS)/views.tcl $(CONSTRAINTS)/d2c_lane.func.sdc \
  flow/d2c_lane/config.mk
	@rm -f $@ $(LANE_VIEWS)/d2c_lane_$*.clock $(if $(filter slow,$*),$(LANE_VIEWS)/d2c_lane.lef)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/d2c_lane/config.mk) \
	  WORK_HOME=$(top_WORK)/lane_views NUM_CORES=$(NUM_CORES) CORNERS=$* run \
	  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	  RUN_SCRIPT=$(abspath $(SCRIPTS)/views.tcl) RUN_LOG_NAME_STEM=lane_views_$* \
	  D2C_VIEW_DB=$(abspath $(LANE_DB)) D2C_VIEW_DIR=$(LANE_VIEWS) \
	  D2C_VIEW_SDC=$(abspath $(CONSTRAINTS)/d2c_lane.func.sdc)
	@test -s $@

$(LANE_VIEWS)/d2c_lane.lef: $(LANE_VIEWS)/d2c_lane_slow.lib
	@test -s $@

# The slow session also writes the lane's clock insertion delay, which the top's tree aims its lanes at.
$(LANE_VIEWS)/d2c_lane_slow.clock: $(LANE_VIEWS)/d2c_lane_slow.lib
	@test -s $@

.PHONY: top-lane-views
top-lane-views: $(LANE_VIEW_FILES)

# TOP INPUTS
# The template's stage digests name the lane's scripts. The top's floorplan and placement scripts and the lane views
# are hashed here, and that hash joins the synthesis digest, so a change to any of them reruns the top from synthesis.
TOP_SCRIPTS := $(SCRIPTS)/top_outline.py $(SCRIPTS)/top_lanes.tcl $(SCRIPTS)/top_floorplan.tcl $(SCRIPTS)/top_pdn.tcl \
  $(SCRIPTS)/top_keepouts.tcl $(SCRIPTS)/top_pins.tcl $(SCRIPTS)/top_layer_rc.tcl $(SCRIPTS)/top_place_post.tcl \
  $(SCRIPTS)/top_check_placed.tcl $(SCRIPTS)/check_constraints.tcl $(SCRIPTS)/top_scan_chains.tcl \
  $(SCRIPTS)/top_scan_insert.tcl $(SCRIPTS)/top_test_mode.tcl

$(top_STAMPS)/inputs.sum: $(LANE_VIEW_FILES) FORCE
	@$(PYTHON) $(SCRIPTS)/stamp.py $@ $(TOP_SCRIPTS) $(LANE_VIEW_FILES)

$(top_STAMPS)/synth.sum: $(top_STAMPS)/inputs.sum
top_fixed_settings := $(top_SETTINGS)
top_SETTINGS = $(top_fixed_settings) --setting "TOP_INPUTS=$(file <$(top_STAMPS)/inputs.sum)" \
  --setting "LANE_VIEWS=$(LANE_VIEWS)"
top_ORFS += D2C_LANE_VIEWS=$(LANE_VIEWS)

# POWER SOURCES
# The top's sign-off configuration includes the bump feed points from this generated file.
TOP_POWER_SOURCES := flow/d2c_top/power_sources.toml

$(TOP_POWER_SOURCES): $(top_STAMPS)/floorplan.done $(SCRIPTS)/top_power_sources.tcl
	D2C_TOP_DB=$(top_RESULTS)/2_floorplan.odb D2C_POWER_SOURCES=$@.new \
	  openroad -exit -no_init -threads 1 $(SCRIPTS)/top_power_sources.tcl
	mv $@.new $@

.PHONY: top-power-sources
top-power-sources: $(TOP_POWER_SOURCES)

# PLACED PICTURE
TOP_IMAGE := runs/img/d2c_top_placed.png

$(TOP_IMAGE): $(top_STAMPS)/place.done $(SCRIPTS)/top_image.tcl
	D2C_TOP_DB=$(top_RESULTS)/3_3_place_gp.odb D2C_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads 1 $(SCRIPTS)/top_image.tcl
	@test -s $@

.PHONY: top-image
top-image: $(TOP_IMAGE)

# LANE LAYOUT
# The top's GDS holds the lane's, so the final stage waits for that file and runs again when it changes. A stand-in
# may be named for a test of the merge (make top-final TOP_LANE_GDS=FILE), and a later lane GDS replaces it.
TOP_LANE_GDS ?= $(lane_RESULTS)/6_final.gds
$(top_STAMPS)/final.done: $(TOP_LANE_GDS)
top_ORFS += D2C_LANE_GDS=$(abspath $(TOP_LANE_GDS))
