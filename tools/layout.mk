# Layout rules (laypnr)
#
# Each stage keeps a sha256 list of its inputs, the previous stage's list
# among them, and runs again only when that list changes, whatever the
# files' dates. A stage writes build/LEVEL/layout/STAGE.odb, .def and .log.

LAYOUT_LEVELS := pcm_slice pcm_missbuf pcm_top
LAYOUT_PARTITIONS := pcm_slice pcm_missbuf
LAYOUT_THREADS ?= 6
LAYOUT_BUILD := build
LAYOUT_ROUTER = laypnr -threads $(LAYOUT_THREADS) -no_splash -exit
LAYOUT_CHECKER = openroad -no_splash -threads $(LAYOUT_THREADS) -exit

# Scripts read by every stage, then each stage's own
LAYOUT_COMMON := flow/settings.tcl flow/load.tcl flow/constraints.tcl
LAYOUT_SENSOR := views/sensor/make_views.py views/sensor/pcm_thermal_sensor.lef \
  views/sensor/pcm_thermal_sensor_SS.lib
LAYOUT_floorplan := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_cells.tcl \
  flow/check_macros.tcl flow/keep_outs.tcl flow/top_macros.tcl flow/top_pins.tcl $(LAYOUT_SENSOR)
LAYOUT_scan := flow/scan_replace.tcl flow/scan_cells.tcl
LAYOUT_power := flow/power.tcl
LAYOUT_global_place := flow/global_place.tcl flow/scan_stitch.tcl flow/top_regions.tcl
LAYOUT_detail_place := flow/detail_place.tcl
LAYOUT_clock_tree := flow/clock_tree.tcl flow/report_timing.tcl flow/hold.tcl
LAYOUT_route := flow/route.tcl flow/report_timing.tcl flow/hold.tcl
LAYOUT_final := flow/finish.tcl flow/report_timing.tcl
LAYOUT_abstract := flow/abstract.tcl

# Stage order and the script that runs each stage
LAYOUT_STAGES := floorplan scan power global_place detail_place clock_tree route final abstract
LAYOUT_SCRIPT_floorplan := floorplan
LAYOUT_SCRIPT_scan := scan_replace
LAYOUT_SCRIPT_power := power
LAYOUT_SCRIPT_global_place := global_place
LAYOUT_SCRIPT_detail_place := detail_place
LAYOUT_SCRIPT_clock_tree := clock_tree
LAYOUT_SCRIPT_route := route
LAYOUT_SCRIPT_final := finish
LAYOUT_SCRIPT_abstract := abstract
LAYOUT_PREVIOUS_scan := floorplan
LAYOUT_PREVIOUS_power := scan
LAYOUT_PREVIOUS_global_place := power
LAYOUT_PREVIOUS_detail_place := global_place
LAYOUT_PREVIOUS_clock_tree := detail_place
LAYOUT_PREVIOUS_route := clock_tree
LAYOUT_PREVIOUS_final := route
LAYOUT_PREVIOUS_abstract := final

# Only the top sources its own grid and bump sites, so a change there
# leaves the partitions' layouts as they are
LAYOUT_power_pcm_top := flow/top_power.tcl signoff/pcm_top.bumps.toml

# The top repairs the last misses on its routed layout before it writes
# the final views
LAYOUT_final_pcm_top := flow/eco.tcl flow/hold.tcl
LAYOUT_SCRIPT_final_pcm_top := eco

# Options of the tree builder: its skew bound (ps), which also keeps it
# from spending skew on timing at the port registers
LAYOUT_ENV_clock_tree := CTS_ARGS="-max_skew 30"

# The slow corner's views come from the stage's own run, and each further
# corner's timing view from a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output
LAYOUT_CORNERS_abstract := TT FF

.PHONY: layout-force
layout-force:

# Rules of one stage of one level
define layout_stage
$(LAYOUT_BUILD)/$(1)/layout/$(2).sha256: layout-force $(if $(LAYOUT_PREVIOUS_$(2)),$(LAYOUT_BUILD)/$(1)/layout/$(LAYOUT_PREVIOUS_$(2)).sha256,$(LAYOUT_FIRST_$(1)))
	@mkdir -p $$(@D)
	@{ sha256sum $(LAYOUT_COMMON) flow/$(1).tcl rtl/pcm_pkg.sv $(LAYOUT_$(2)) $(LAYOUT_$(2)_$(1)) \
	     $(if $(LAYOUT_PREVIOUS_$(2)),$(LAYOUT_BUILD)/$(1)/layout/$(LAYOUT_PREVIOUS_$(2)).sha256,$(LAYOUT_INPUTS_$(1))); \
	   laypnr --version; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "layout: inputs of $(1) $(2) changed"; fi

$(LAYOUT_BUILD)/$(1)/layout/$(2).odb: $(LAYOUT_BUILD)/$(1)/layout/$(2).sha256 \
    $(if $(LAYOUT_PREVIOUS_$(2)),| $(LAYOUT_BUILD)/$(1)/layout/$(LAYOUT_PREVIOUS_$(2)).odb)
	@echo "layout: $(1) $(2)"
	@rm -f $$@
	@LEVEL=$(1) $(LAYOUT_ENV_$(2)) $(LAYOUT_ROUTER) flow/$(or $(LAYOUT_SCRIPT_$(2)_$(1)),$(LAYOUT_SCRIPT_$(2))).tcl > $$(@D)/$(2).log 2>&1 \
	  || { grep -E 'FAIL|ERROR|Error' $$(@D)/$(2).log | tail -20; rm -f $$@; exit 1; }
	@grep -E '^(floorplan|scan|power|macros|constraints|placement|clock.tree|global_route|route|eco|final|abstract|worst slack|tns)' $$(@D)/$(2).log || true
	@$(foreach corner,$(LAYOUT_CORNERS_$(2)),LEVEL=$(1) CORNER=$(corner) $(LAYOUT_ROUTER) flow/$(LAYOUT_SCRIPT_$(2)).tcl \
	  > $$(@D)/$(2)_$(corner).log 2>&1 || { grep -E 'FAIL|ERROR|Error' $$(@D)/$(2)_$(corner).log | tail -20; rm -f $$@; exit 1; }; \
	  grep -E '^abstract' $$(@D)/$(2)_$(corner).log;)
endef

# Inputs of a level's first stage: its netlist and SDC, and for the top the
# partitions' views
LAYOUT_INPUTS_pcm_slice := $(LAYOUT_BUILD)/pcm_slice/synth/pcm_slice.v $(LAYOUT_BUILD)/pcm_slice/synth/pcm_slice.sdc
LAYOUT_INPUTS_pcm_missbuf := $(LAYOUT_BUILD)/pcm_missbuf/synth/pcm_missbuf.v $(LAYOUT_BUILD)/pcm_missbuf/synth/pcm_missbuf.sdc
LAYOUT_INPUTS_pcm_top := $(LAYOUT_BUILD)/pcm_top/synth/pcm_top.v $(LAYOUT_BUILD)/pcm_top/synth/pcm_top.sdc \
  $(foreach block,$(LAYOUT_PARTITIONS),$(LAYOUT_BUILD)/$(block)/layout/abstract.sha256)
LAYOUT_FIRST_pcm_slice := $(LAYOUT_BUILD)/pcm_slice/synth/pcm_slice.v
LAYOUT_FIRST_pcm_missbuf := $(LAYOUT_BUILD)/pcm_missbuf/synth/pcm_missbuf.v
LAYOUT_FIRST_pcm_top := $(LAYOUT_BUILD)/pcm_top/synth/pcm_top.v \
  $(foreach block,$(LAYOUT_PARTITIONS),$(LAYOUT_BUILD)/$(block)/layout/abstract.odb)

# The top's abstract stage is not part of final-pcm_top, and only the
# hand-off views read it
$(foreach level,$(LAYOUT_LEVELS),$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(level),$(stage)))))

# GDS of a level, streamed from its final DEF with the kit's cells and,
# at the top, the partitions' own GDS. The memories' views have no
# layout, and the sensor is a black box.
LAYOUT_KIT := $(FLOW_HOME)/platforms/asap7
LAYOUT_CELL_LEFS := $(LAYOUT_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(LAYOUT_KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x34 fakeregfile_64x64,$(LAYOUT_KIT)/lef/$(macro).lef) \
  views/sensor/pcm_thermal_sensor.lef
LAYOUT_CELL_GDS := $(foreach flavor,R L SL,$(LAYOUT_KIT)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
LAYOUT_EMPTY_CELLS := fake.*|pcm_thermal_sensor
LAYOUT_BLOCKS_pcm_top := $(LAYOUT_PARTITIONS)

# The stream reruns when its inputs' content changes, not their dates, as
# the stages do: a fresh checkout leaves every GDS in place.
define layout_gds
$(LAYOUT_BUILD)/$(1)/layout/gds.sha256: layout-force $(LAYOUT_BUILD)/$(1)/layout/final.sha256 \
    $(foreach block,$(LAYOUT_BLOCKS_$(1)),$(LAYOUT_BUILD)/$(block)/final/$(block).gds $(LAYOUT_BUILD)/$(block)/layout/abstract.sha256)
	@{ sha256sum flow/stream.py $(LAYOUT_BUILD)/$(1)/layout/final.sha256 \
	     $(foreach block,$(LAYOUT_BLOCKS_$(1)),$(LAYOUT_BUILD)/$(block)/final/$(block).gds $(LAYOUT_BUILD)/$(block)/layout/abstract.sha256); \
	   echo 'empty cells $(LAYOUT_EMPTY_CELLS)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "layout: inputs of $(1) gds changed"; fi

$(LAYOUT_BUILD)/$(1)/final/$(1).gds: $(LAYOUT_BUILD)/$(1)/layout/gds.sha256 | $(LAYOUT_BUILD)/$(1)/layout/final.odb \
    $(foreach block,$(LAYOUT_BLOCKS_$(1)),$(LAYOUT_BUILD)/$(block)/layout/abstract.odb)
	@echo "layout: $(1) gds"
	@$$(PYTHON_EXE) flow/stream.py --top $(1) --def $(LAYOUT_BUILD)/$(1)/final/$(1).def --out $$@ \
	  --technology $(LAYOUT_KIT)/KLayout/asap7.lyt --empty '$(LAYOUT_EMPTY_CELLS)' \
	  --lef $(LAYOUT_CELL_LEFS) $(foreach block,$(LAYOUT_BLOCKS_$(1)),$(LAYOUT_BUILD)/$(block)/final/$(block).lef) \
	  --gds $(LAYOUT_CELL_GDS) --blocks $(foreach block,$(LAYOUT_BLOCKS_$(1)),$(LAYOUT_BUILD)/$(block)/final/$(block).gds) \
	  > $(LAYOUT_BUILD)/$(1)/layout/gds.log 2>&1 || { tail -20 $(LAYOUT_BUILD)/$(1)/layout/gds.log; rm -f $$@; exit 1; }
	@grep -E '^stream' $(LAYOUT_BUILD)/$(1)/layout/gds.log
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_gds,$(level))))

# Constraints of each mode resolved on the final layout, with every port
# budget naming its reference clock pin, for tools without the helper
# procedures that the SDC sources. They too are made again only when their
# inputs' content changes.
LAYOUT_MODES := func scan_shift
define layout_resolved_sdc
$(LAYOUT_BUILD)/$(1)/layout/resolve_$(2).sha256: layout-force $(LAYOUT_BUILD)/$(1)/layout/final.sha256 \
    $(LAYOUT_BUILD)/$(1)/synth/$(1)$(if $(filter func,$(2)),,_$(2)).sdc
	@sha256sum $(LAYOUT_COMMON) flow/resolve_sdc.tcl $(LAYOUT_BUILD)/$(1)/layout/final.sha256 \
	  $(LAYOUT_BUILD)/$(1)/synth/$(1)$(if $(filter func,$(2)),,_$(2)).sdc > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "layout: inputs of $(1) $(2) constraints changed"; fi

$(LAYOUT_BUILD)/$(1)/final/$(1)_$(2)_resolved.sdc: $(LAYOUT_BUILD)/$(1)/layout/resolve_$(2).sha256 | $(LAYOUT_BUILD)/$(1)/layout/final.odb
	@echo "layout: $(1) $(2) constraints resolved"
	@LEVEL=$(1) SDC=$(LAYOUT_BUILD)/$(1)/synth/$(1)$(if $(filter func,$(2)),,_$(2)).sdc RESOLVED_SDC=$$@ \
	  $(LAYOUT_ROUTER) flow/resolve_sdc.tcl > $(LAYOUT_BUILD)/$(1)/layout/resolve_$(2).log 2>&1 \
	  || { grep -E 'FAIL|ERROR|Error' $(LAYOUT_BUILD)/$(1)/layout/resolve_$(2).log | tail -20; rm -f $$@; exit 1; }
	@LEVEL=$(1) SDC=$(LAYOUT_BUILD)/$(1)/synth/$(1)$(if $(filter func,$(2)),,_$(2)).sdc RESOLVED_SDC=$$@ RESOLVED_COMPARE=1 \
	  $(LAYOUT_ROUTER) flow/resolve_sdc.tcl > $(LAYOUT_BUILD)/$(1)/layout/resolve_$(2)_compare.log 2>&1 \
	  || { grep -E 'FAIL|ERROR|Error' $(LAYOUT_BUILD)/$(1)/layout/resolve_$(2)_compare.log | tail -20; rm -f $$@; exit 1; }
	@grep -h '^resolve' $(LAYOUT_BUILD)/$(1)/layout/resolve_$(2).log $(LAYOUT_BUILD)/$(1)/layout/resolve_$(2)_compare.log
endef

$(foreach level,$(LAYOUT_LEVELS),$(foreach mode,$(LAYOUT_MODES),$(eval $(call layout_resolved_sdc,$(level),$(mode)))))

# Targets by level
define layout_level
.PHONY: floorplan-$(1) global-place-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) abstract-$(1) check-floorplan-$(1) corner-slack-$(1)
floorplan-$(1): $(LAYOUT_BUILD)/$(1)/layout/floorplan.odb
global-place-$(1): $(LAYOUT_BUILD)/$(1)/layout/global_place.odb
place-$(1): $(LAYOUT_BUILD)/$(1)/layout/detail_place.odb
cts-$(1): $(LAYOUT_BUILD)/$(1)/layout/clock_tree.odb
route-$(1): $(LAYOUT_BUILD)/$(1)/layout/route.odb
final-$(1): $(LAYOUT_BUILD)/$(1)/final/$(1).gds $(if $(filter $(1),$(LAYOUT_PARTITIONS)),$(LAYOUT_BUILD)/$(1)/layout/abstract.odb)
abstract-$(1): $(LAYOUT_BUILD)/$(1)/layout/abstract.odb

# Hold the design to the floorplan and scan targets, at the start of
# placement and placed (CHECK_DEF names another placed DEF, such as the
# global placement's)
check-floorplan-$(1): $(if $(CHECK_DEF),$(LAYOUT_BUILD)/$(1)/layout/power.odb,$(LAYOUT_BUILD)/$(1)/layout/detail_place.odb)
	LEVEL=$(1) CHECK_STAGE=start START_DEF=$(LAYOUT_BUILD)/$(1)/layout/power.def CHECK_DEF= \
	  $(LAYOUT_CHECKER) scripts/check_floorplan.tcl
	LEVEL=$(1) CHECK_STAGE=placed START_DEF= CHECK_DEF=$$(or $$(CHECK_DEF),$(LAYOUT_BUILD)/$(1)/layout/detail_place.def) \
	  $(LAYOUT_CHECKER) scripts/check_floorplan.tcl

# Time the final layout at each corner in a session of its own, as
# sign-off does, on the layout as it stands
corner-slack-$(1):
	@$(foreach corner,SS FF,LEVEL=$(1) CORNER=$(corner) $(LAYOUT_ROUTER) scripts/corner_slack.tcl \
	  > $(LAYOUT_BUILD)/$(1)/layout/corner_slack_$(corner).log 2>&1 \
	  || { tail -20 $(LAYOUT_BUILD)/$(1)/layout/corner_slack_$(corner).log; exit 1; }; \
	  grep -E '^(corner slack|FAIL)' $(LAYOUT_BUILD)/$(1)/layout/corner_slack_$(corner).log;)
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# Fail early when a tool of this file is missing
.PHONY: tools-check
tools-check::
	@command -v laypnr >/dev/null || { echo "tools: laypnr is not installed"; exit 1; }
