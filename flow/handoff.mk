# HAND-OFF VIEWS
# Each level's final database is handed off as sign-off judged it. Nothing here runs a flow stage or a sign-off, so a
# missing database, netlist, GDS or sign-off result stops the hand-off. The manifest also compares the database, GDS
# and constraints with the inputs of the level's sign-off report.
HANDOFF := build/handoff
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
HANDOFF_WORK = $(abspath $(HANDOFF))/work/$(1)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# Sign-off names its parasitics by the corners SS, TT and FF, which the Liberty views call slow, typical and fast.
HANDOFF_RC_CORNERS := SS TT FF

# Run records of the final databases: run 030 built both
lane_HANDOFF_RUN ?= 030
top_HANDOFF_RUN ?= 030

# $(1) design name, $(2) corner: the files of one views session
handoff_session = $(HANDOFF)/$(1)/$(1)_$(2).lib $(HANDOFF)/$(1)/$(1)_$(2).clock \
  $(if $(filter slow,$(2)),$(HANDOFF)/$(1)/$(1).lef)

lane_TYPICAL_LIBS = $$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)
top_TYPICAL_LIBS = $$(TC_NLDM_LIB_FILES) $$(D2C_LANE_VIEWS)/d2c_lane_typical.lib $$(D2C_SRAM_LIB)

# $(1) short name, $(2) design name
define handoff
$(1)_HANDOFF_FILES := $(2).gds $(2).lef $(2).v $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib \
  $(2)_$(corner).clock) $(foreach corner,$(HANDOFF_RC_CORNERS),$(2)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(2).$(mode).sdc)

# Liberty, clock insertion and abstract
# One session a corner, with its own work folder beside the views, so that a hand-off into another folder writes
# nothing under the level's flow results. A session that fails or leaves out a file removes what it wrote, so the
# next hand-off runs it again.
$(HANDOFF)/$(2)/$(2)_%.lib: $$($(1)_RESULTS)/6_final.odb $$($(1)_RESULTS)/6_final.spef $(SCRIPTS)/views.tcl \
  $(CONSTRAINTS)/$(2).func.sdc
	@mkdir -p $$(@D)
	@rm -f $$(call handoff_session,$(2),$$*)
	$$($(1)_ORFS) WORK_HOME=$(call HANDOFF_WORK,$(2)) CORNERS=$$* run TYPICAL_LIB_FILES='$$($(1)_TYPICAL_LIBS)' \
	  RUN_SCRIPT=$(abspath $(SCRIPTS)/views.tcl) RUN_LOG_NAME_STEM=handoff_views_$$* \
	  D2C_VIEW_DB=$$(abspath $$($(1)_RESULTS)/6_final.odb) D2C_VIEW_DIR=$(abspath $(HANDOFF)/$(2)) \
	  D2C_VIEW_SDC=$(abspath $(CONSTRAINTS)/$(2).func.sdc) || { rm -f $$(call handoff_session,$(2),$$*); exit 1; }
	@for file in $$(call handoff_session,$(2),$$*); do \
	  test -s $$$$file || { echo "handoff: $$$$file was not written"; rm -f $$(call handoff_session,$(2),$$*); exit 1; }; \
	done

$(HANDOFF)/$(2)/$(2)_%.clock: $(HANDOFF)/$(2)/$(2)_%.lib
	@test -s $$@

$(HANDOFF)/$(2)/$(2).lef: $(HANDOFF)/$(2)/$(2)_slow.lib
	@test -s $$@

# Layout, netlist, parasitics and constraints
$(HANDOFF)/$(2)/$(2).gds: $$($(1)_RESULTS)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(2)/$(2).v: $$($(1)_RESULTS)/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

# The parasitics are the sign-off's extraction of each corner, not the flow's own 6_final.spef.
$(HANDOFF)/$(2)/$(2)_%.spef: $(HANDOFF_SIGNOFF)/$(2)/parasitics/%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(2)/$(2).%.sdc: $(CONSTRAINTS)/$(2).%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

# Earlier hand-offs wrote a single SPEF under the level's name, which would stand beside the corners' files.
.PHONY: $(1)-handoff
$(1)-handoff: $$(addprefix $(HANDOFF)/$(2)/,$$($(1)_HANDOFF_FILES))
	@rm -f $(HANDOFF)/$(2)/$(2).spef
endef

# A missing sign-off extraction is named, rather than the view that needs it.
$(HANDOFF_SIGNOFF)/%.spef:
	@echo "handoff: $@ is missing, so the level's sign-off run has not written its parasitics"; exit 1

$(eval $(call handoff,lane,d2c_lane))
$(eval $(call handoff,top,d2c_top))

# MANIFEST
# The levels are handed off one after the other, as each views session takes its level's thread count. The manifest
# is written on every hand-off, since the commit and the state of the tree change without any view changing.
.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory lane-handoff
	$(MAKE) --no-print-directory top-handoff
	$(PYTHON) scripts/handoff_manifest.py --out $(HANDOFF)/MANIFEST.csv \
	  --level d2c_lane $(HANDOFF)/d2c_lane $(lane_RESULTS)/6_final.odb $(HANDOFF_SIGNOFF)/d2c_lane $(lane_HANDOFF_RUN) \
	  --level d2c_top $(HANDOFF)/d2c_top $(top_RESULTS)/6_final.odb $(HANDOFF_SIGNOFF)/d2c_top $(top_HANDOFF_RUN)
