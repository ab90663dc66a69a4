# Threads of each level's OpenROAD runs. Results repeat exactly only at the same count, which the synthesis digest
# holds, so a change reruns the level. The top's runs are the longest once the lane is done.
NUM_CORES ?= 8
lane_NUM_CORES ?= $(NUM_CORES)
top_NUM_CORES ?= 12
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
BUILD := build/flow
SCRIPTS := flow/scripts
CONSTRAINTS := flow/constraints

export TMPDIR := /tmp

# The platform's own list is repeated here because it replaces the one in the platform file. DFFHQx4 has no scan twin
# and DFFASRHQNx1 no scan flop at all, so synthesis must map to DFFHQN only.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*

LANE_RTL ?= $(sort $(wildcard rtl/*.sv))

.PHONY: help
help:
	@echo "make lane-STAGE or top-STAGE, STAGE one of: synth floorplan place detail cts grt route eco final abstract"
	@echo "make lane-early runs the early sign-off on the placed lane, make lane-image draws it"

# LEVEL TEMPLATE
# $(1) short name, $(2) design name, $(3) RTL files
define level
$(1)_DESIGN := $(2)
$(1)_WORK := $(abspath $(BUILD)/$(2))
$(1)_STAMPS := $(BUILD)/$(2)/stamps
$(1)_RESULTS := $(BUILD)/$(2)/results/asap7/$(2)/base
$(1)_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/$(2)/config.mk) \
  WORK_HOME=$$($(1)_WORK) NUM_CORES=$$($(1)_NUM_CORES) VERILOG_FILES="$(abspath $(3))" DONT_USE_CELLS="$(DONT_USE_CELLS)"
$(1)_CONFIG := flow/$(2)/config.mk
$(1)_SETTINGS := --setting "NUM_CORES=$$($(1)_NUM_CORES)" --setting "DONT_USE_CELLS=$(DONT_USE_CELLS)"
$(1)_ECO_ROUTE ?= 1
$(1)_ECO_RAIL ?= 0
$(1)_ECO_CLOCK_SLEW ?= 0

# Each digest holds the previous stage's digest, so a change reruns every stage after it. A stage reads only its own
# section of the configuration.
$$($(1)_STAMPS)/synth.sum: FORCE
	@$(PYTHON) $(SCRIPTS)/stamp.py $$@ $$($(1)_SETTINGS) --section $$($(1)_CONFIG) "" \
	  --section $$($(1)_CONFIG) SYNTHESIS $(3)
$$($(1)_STAMPS)/floorplan.sum: $$($(1)_STAMPS)/synth.sum FORCE
	@$(PYTHON) $(SCRIPTS)/stamp.py $$@ $$< --section $$($(1)_CONFIG) FLOORPLAN $(SCRIPTS)/layer_rc.tcl \
	  $(CONSTRAINTS)/$(2).flow.sdc $(CONSTRAINTS)/$(2).func.sdc $(SCRIPTS)/macro_place.tcl $(SCRIPTS)/pdn.tcl
$$($(1)_STAMPS)/place.sum: $$($(1)_STAMPS)/floorplan.sum FORCE
	@$(PYTHON) $(SCRIPTS)/stamp.py $$@ $$< --section $$($(1)_CONFIG) PLACEMENT $(SCRIPTS)/scan_insert.tcl \
	  $(SCRIPTS)/io_pins.tcl $(SCRIPTS)/place_post.tcl $(SCRIPTS)/check_placed.tcl $(SCRIPTS)/check_constraints.tcl $(CONSTRAINTS)/$(2).shift.sdc
$$($(1)_STAMPS)/detail.sum: $$($(1)_STAMPS)/place.sum FORCE
	@$(PYTHON) $(SCRIPTS)/stamp.py $$@ $$<
$$($(1)_STAMPS)/cts.sum: $$($(1)_STAMPS)/detail.sum FORCE
	@$(PYTHON) $(SCRIPTS)/stamp.py $$@ $$< --section $$($(1)_CONFIG) "CLOCK TREE AND REPAIR" \
	  $(SCRIPTS)/cts_pre.tcl $(SCRIPTS)/cts_post.tcl $$($(1)_CTS_SCRIPTS)
$$($(1)_STAMPS)/grt.sum: $$($(1)_STAMPS)/cts.sum FORCE
	@$(PYTHON) $(SCRIPTS)/stamp.py $$@ $$< --section $$($(1)_CONFIG) ROUTING \
	  $(SCRIPTS)/grt_layers.tcl
$$($(1)_STAMPS)/route.sum: $$($(1)_STAMPS)/grt.sum FORCE
	@$(PYTHON) $(SCRIPTS)/stamp.py $$@ $$< $$($(1)_ROUTE_SCRIPTS)
$$($(1)_STAMPS)/eco.sum: $$($(1)_STAMPS)/route.sum FORCE
	@$(PYTHON) $(SCRIPTS)/stamp.py $$@ $$< $(SCRIPTS)/eco.tcl $(SCRIPTS)/grt_layers.tcl \
	  --setting "ECO_ROUTE=$$($(1)_ECO_ROUTE)" --setting "ECO_RAIL=$$($(1)_ECO_RAIL)" --setting "ECO_CLOCK_SLEW=$$($(1)_ECO_CLOCK_SLEW)"
$$($(1)_STAMPS)/final.sum: $$($(1)_STAMPS)/eco.sum FORCE
	@$(PYTHON) $(SCRIPTS)/stamp.py $$@ $$< --section $$($(1)_CONFIG) FINISHING $(SCRIPTS)/gds_dates.py
$$($(1)_STAMPS)/abstract.sum: $$($(1)_STAMPS)/final.sum FORCE
	@$(PYTHON) $(SCRIPTS)/stamp.py $$@ $$<

# STAGES
$$($(1)_STAMPS)/synth.done: $$($(1)_STAMPS)/synth.sum
	$$($(1)_ORFS) do-yosys-canonicalize do-yosys
	$(PYTHON) $(SCRIPTS)/vt_share.py $$($(1)_RESULTS)/1_2_yosys.v
	@touch $$@
# The netlist's database and its SDC are written here rather than in synthesis, so that a constraint change does not
# run yosys again.
$$($(1)_STAMPS)/floorplan.done: $$($(1)_STAMPS)/floorplan.sum | $$($(1)_STAMPS)/synth.done
	cp $(CONSTRAINTS)/$(2).flow.sdc $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_ORFS) do-1_synth do-floorplan
	@touch $$@
$$($(1)_STAMPS)/place.done: $$($(1)_STAMPS)/place.sum | $$($(1)_STAMPS)/floorplan.done
	$$($(1)_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(PYTHON) $(SCRIPTS)/vt_share.py --max 28 $$($(1)_RESULTS)/3_3_place_gp.odb
	@touch $$@
$$($(1)_STAMPS)/detail.done: $$($(1)_STAMPS)/detail.sum | $$($(1)_STAMPS)/place.done
	$$($(1)_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@touch $$@
$$($(1)_STAMPS)/cts.done: $$($(1)_STAMPS)/cts.sum | $$($(1)_STAMPS)/detail.done
	$$($(1)_ORFS) do-cts
	$(PYTHON) $(SCRIPTS)/vt_share.py --max 28 $$($(1)_RESULTS)/4_cts.odb
	@touch $$@
$$($(1)_STAMPS)/grt.done: $$($(1)_STAMPS)/grt.sum | $$($(1)_STAMPS)/cts.done
	$$($(1)_ORFS) do-5_1_grt
	@touch $$@
# The router's result is kept as 5_route_main.odb. The ECO stage reads it and writes 5_route.odb, which the
# finishing stage reads, so a rerun of the ECO always starts from the router's database.
$$($(1)_STAMPS)/route.done: $$($(1)_STAMPS)/route.sum | $$($(1)_STAMPS)/grt.done
	$$($(1)_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $$($(1)_RESULTS)/5_route.odb $$($(1)_RESULTS)/5_route_main.odb
	@touch $$@
$$($(1)_STAMPS)/eco.done: $$($(1)_STAMPS)/eco.sum | $$($(1)_STAMPS)/route.done
	$$($(1)_ORFS) run RUN_SCRIPT=$(abspath $(SCRIPTS)/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	  D2C_ECO_INPUT=$$($(1)_RESULTS)/5_route_main.odb D2C_ECO_OUTPUT=$$($(1)_RESULTS)/5_route.odb \
	  D2C_ECO_ROUTE=$$($(1)_ECO_ROUTE) D2C_ECO_RAIL=$$($(1)_ECO_RAIL) D2C_ECO_CLOCK_SLEW=$$($(1)_ECO_CLOCK_SLEW)
	@touch $$@
$$($(1)_STAMPS)/final.done: $$($(1)_STAMPS)/final.sum | $$($(1)_STAMPS)/eco.done
	$$($(1)_ORFS) do-finish do-gds
	$(PYTHON) $(SCRIPTS)/gds_dates.py $$($(1)_RESULTS)/6_final.gds
	@touch $$@
$$($(1)_STAMPS)/abstract.done: $$($(1)_STAMPS)/abstract.sum | $$($(1)_STAMPS)/final.done
	$$($(1)_ORFS) do-generate_abstract
	@touch $$@

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-detail $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final $(1)-abstract
$(1)-synth: $$($(1)_STAMPS)/synth.done
$(1)-floorplan: $$($(1)_STAMPS)/floorplan.done
$(1)-place: $$($(1)_STAMPS)/place.done
$(1)-detail: $$($(1)_STAMPS)/detail.done
$(1)-cts: $$($(1)_STAMPS)/cts.done
$(1)-grt: $$($(1)_STAMPS)/grt.done
$(1)-route: $$($(1)_STAMPS)/route.done
$(1)-eco: $$($(1)_STAMPS)/eco.done
$(1)-final: $$($(1)_STAMPS)/final.done
$(1)-abstract: $$($(1)_STAMPS)/abstract.done
endef

# The lane's rows end against nine SRAMs, so its ECO moves tree buffers off the rails that no strap feeds nearby.
lane_ECO_RAIL := 1
$(eval $(call level,lane,d2c_lane,$(LANE_RTL)))

-include flow/d2c_top/rules.mk

# EARLY SIGN-OFF
.PHONY: lane-early
lane-early: lane-place
	signoff run signoff/d2c_lane.toml --early $(lane_RESULTS)/3_3_place_gp.odb --out build/signoff-early/d2c_lane

# SIGN-OFF
# Every level from a clean checkout to GDS with its ECO, then each level's sign-off and the project's own checks. The
# lane's sign-off and checks run beside the top's flow, on the cores the top's 12 threads leave; the top's sign-off
# starts once both are done. A level that fails does not stop the next one, and the target fails at the end. Both
# levels run with the release bars (--release: nothing may be open), so the release verdict needs no second run.
# A release run compares its figures with runs/signoff.csv and can't write it. After a change that moves them,
# SIGNOFF_RECORD=1 first writes each level's figures there in a sign-off run of its own (--record, in LEVEL-record),
# and the release run then compares with them. The recipe's lines call $(MAKE), so even 'make -n signoff' runs them.
SIGNOFF_OUT := build/signoff
SIGNOFF_LANE_JOBS ?= 3
SIGNOFF_FLAGS ?= --release
SIGNOFF_RECORD ?= 0
SIGNOFF_STATUS := $(if $(filter 1,$(SIGNOFF_RECORD)),d2c_lane-record) d2c_lane checks-lane top-final \
  $(if $(filter 1,$(SIGNOFF_RECORD)),d2c_top-record) d2c_top checks-top
# $(1) level, $(2) further flags: the record run, when asked for, and then the release run, each with its status.
signoff_level = $(if $(filter 1,$(SIGNOFF_RECORD)),signoff run signoff/$(1).toml --record $(2) --out $(SIGNOFF_OUT)/$(1)-record; \
  echo $$? >$(SIGNOFF_OUT)/$(1)-record.status;) \
  signoff run signoff/$(1).toml $(SIGNOFF_FLAGS) $(2) --out $(SIGNOFF_OUT)/$(1); echo $$? >$(SIGNOFF_OUT)/$(1).status

.PHONY: signoff
signoff:
	$(MAKE) lane-final
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(foreach s,$(SIGNOFF_STATUS),$(SIGNOFF_OUT)/$(s).status)
	( $(call signoff_level,d2c_lane,-j $(SIGNOFF_LANE_JOBS)); \
	  $(MAKE) checks-lane; echo $$? >$(SIGNOFF_OUT)/checks-lane.status ) & \
	$(MAKE) top-final LANE_VIEW_STAGE=final; echo $$? >$(SIGNOFF_OUT)/top-final.status; wait
	if [ "$$(cat $(SIGNOFF_OUT)/top-final.status)" = 0 ]; then \
	  $(call signoff_level,d2c_top,); \
	  $(MAKE) checks-top LANE_VIEW_STAGE=final; echo $$? >$(SIGNOFF_OUT)/checks-top.status; fi
	@for s in $(SIGNOFF_STATUS); do printf '%s %s\n' $$s "$$(cat $(SIGNOFF_OUT)/$$s.status 2>/dev/null || echo missing)"; done | \
	  awk '{ print "signoff: " $$1 ": " ($$2 == "0" ? "pass" : "FAIL (" $$2 ")") } $$2 != "0" { failed = 1 } \
	    END { if (NR != $(words $(SIGNOFF_STATUS)) || failed) { print "signoff: a level or a check failed"; exit 1 } }'

-include flow/checks.mk

-include flow/handoff.mk

# LAYOUT PICTURE
# Written from the placed lane by flow/scripts/layout_image.tcl.
.PHONY: lane-image
lane-image: lane-place
	D2C_IMAGE_DB=$(lane_RESULTS)/3_3_place_gp.odb D2C_IMAGE_PNG=runs/img/d2c_lane_placed.png D2C_IMAGE_RESOLUTION=0.3 \
	  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD))/xdg openroad -no_init -exit $(SCRIPTS)/layout_image.tcl
	@test -s runs/img/d2c_lane_placed.png

# The routed lane, its signal wires over the macros.
.PHONY: lane-image-routed
lane-image-routed:
	D2C_IMAGE_ROUTING=1 D2C_IMAGE_DB=$(lane_RESULTS)/6_final.odb D2C_IMAGE_PNG=runs/img/d2c_lane_routed.png \
	  D2C_IMAGE_RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD))/xdg \
	  openroad -no_init -exit $(SCRIPTS)/layout_image.tcl
	@test -s runs/img/d2c_lane_routed.png

# The routed top, its signal wires on M2 to M7 around and over the six lanes.
.PHONY: top-image-routed
top-image-routed:
	D2C_IMAGE_ROUTING=1 D2C_IMAGE_DB=$(top_RESULTS)/6_final.odb D2C_IMAGE_PNG=runs/img/d2c_top_routed.png \
	  D2C_IMAGE_RESOLUTION=1.2 QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD))/xdg \
	  openroad -no_init -exit $(SCRIPTS)/layout_image.tcl
	@test -s runs/img/d2c_top_routed.png

# SCAN LINKS
# A report of each scan link's buffers, length and distance on a level's final database, for the specification's note
# on chain 8's long links at the top. It fails where the links do not follow the chain file.
.PHONY: lane-chain-links top-chain-links
lane-chain-links top-chain-links: %-chain-links:
	@mkdir -p build/reports
	D2C_DESIGN=$($*_DESIGN) D2C_DB=$($*_RESULTS)/6_final.odb D2C_CHAINS=$(BUILD)/$($*_DESIGN)/scan_chains.txt \
	  openroad -no_init -no_splash -exit -threads 1 scripts/chain_links.tcl >build/reports/$($*_DESIGN)_chain_links.rpt; \
	  status=$$?; cat build/reports/$($*_DESIGN)_chain_links.rpt; exit $$status

.PHONY: FORCE
FORCE:

# CONTINUOUS INTEGRATION
# The README's test command: function checks at both levels beside the lane's flow through global placement.
.PHONY: ci
ci:
	bash scripts/ci.sh
