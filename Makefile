# Correggio-PCM build

LEVELS := pcm_slice pcm_missbuf pcm_top
PARTITIONS := pcm_slice pcm_missbuf
SIGNOFF_CORES ?= 4

# Installed open flow, for the kit's views
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all lint bench model model-faults early signoff-quick signoff ci-function ci-flow picture handoff cell-classes

all: $(addprefix place-,$(LEVELS))

include tools/synthesis.mk
include tools/layout.mk
include tools/simulation.mk

# Lint the whole design
lint:
	verilator --lint-only -Wall -Wno-fatal --timescale 1ns/1ps --top-module pcm_top \
	  $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Protocol and pipeline models, outside CI
include model/model.mk

# Testbench, mutants and lock of every level, as CI runs them
signoff-quick:
	signoff lock
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants \
	    --out build/signoff/quick-$$level -j $(SIGNOFF_CORES) || exit 1; \
	done

# Whole sign-off: every level built to GDS, the command run on each level,
# then the own checks that read these runs. The levels run side by side:
# the top's levels check, which reads the partitions' verdicts, is decided
# at the end of the top's run (over three hours), long after the
# partitions' runs (about 40 minutes each). SIGNOFF_FLAGS adds options to
# every run, such as --record or --release.
SIGNOFF_CORES_pcm_slice ?= 3
SIGNOFF_CORES_pcm_missbuf ?= 3
SIGNOFF_CORES_pcm_top ?= 8
SIGNOFF_FLAGS ?=
signoff: $(addprefix final-,$(LEVELS)) views-sensor
	signoff lock
	@rm -f $(foreach level,$(LEVELS),build/signoff-$(level).status)
	@$(foreach level,$(LEVELS),echo "signoff: $(level) started"; \
	  { signoff run signoff/$(level).toml --out build/signoff/full-$(level) -j $(SIGNOFF_CORES_$(level)) $(SIGNOFF_FLAGS) \
	      > build/signoff-$(level).log 2>&1; echo $$? > build/signoff-$(level).status; } & ) wait
	@status=0; \
	for level in $(LEVELS); do \
	  echo "signoff: $$level"; \
	  tail -n 2 build/signoff-$$level.log; \
	  test "$$(cat build/signoff-$$level.status 2>/dev/null)" = 0 || status=1; \
	done; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# Sensor views from their generator, which the top's sign-off compares with
# the committed ones
.PHONY: views-sensor
views-sensor:
	python3 views/sensor/make_views.py --out build/sensor

# Constraints and taps of every level before routing
early: $(addprefix early-,$(LEVELS))
early-pcm_slice: build/pcm_slice/layout/detail_place.odb
	signoff run signoff/pcm_slice.toml --early build/pcm_slice/layout/detail_place.def --out build/signoff/early-pcm_slice -j $(SIGNOFF_CORES)
early-pcm_missbuf: build/pcm_missbuf/synth/pcm_missbuf.v
	signoff run signoff/pcm_missbuf.toml --early $< --out build/signoff/early-pcm_missbuf -j $(SIGNOFF_CORES)
early-pcm_top: build/pcm_top/synth/pcm_top.v
	signoff run signoff/pcm_top.toml --early $< --out build/signoff/early-pcm_top -j $(SIGNOFF_CORES)

# Continuous integration: the functional checks of every level, coverage
# among them, side by side
ci-function: $(addprefix ci-function-,$(LEVELS))
	signoff lock

define ci_function_level
.PHONY: ci-function-$(1)
ci-function-$(1):
	signoff run signoff/$(1).toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci-$(1) -j $$(SIGNOFF_CORES) > build/ci-function-$(1).log 2>&1 \
	  || { cat build/ci-function-$(1).log; exit 1; }
	tail -n 6 build/ci-function-$(1).log
endef
$(foreach level,$(LEVELS),$(eval $(call ci_function_level,$(level))))

# The AHB slave at power-up, alone on its segment, from pending address
# phases (a Verilator run of the top's RTL with its own bench)
.PHONY: check-pcm_top-ahb-power-up
check-pcm_top-ahb-power-up:
	scripts/ahb_power_up.sh

# Continuous integration: the slice through placement, its netlist proved
# against the RTL, and every level's constraints judged before routing
ci-flow:
	python3 scripts/bump_pads.py --check
	$(MAKE) synth-pcm_slice synth-pcm_missbuf synth-pcm_top
	$(MAKE) place-pcm_slice
	$(MAKE) check-floorplan-pcm_slice
	$(MAKE) equivalence-pcm_slice EQ_NETLIST=build/pcm_slice/layout/detail_place.v
	$(MAKE) early

# Cells of every level by the step that added them, from the synthesized
# netlist, the placed DEF and the final layout (CELL_BUILD names another
# build folder)
CELL_BUILD ?= build
cell-classes:
	python3 scripts/cell_classes.py --build $(CELL_BUILD) $(LEVELS)

# Layout picture of the routed top level, committed as doc/layout.png
picture: build/pcm_top/final/pcm_top.def build/pcm_slice/final/pcm_slice.lef build/pcm_missbuf/final/pcm_missbuf.lef \
  signoff/pcm_top.bumps.toml scripts/layout_picture.tcl scripts/picture_overlay.py
	PICTURE_DEF=$< PICTURE_LEFS="$(filter %.lef,$^)" PICTURE_BUMPS=$(filter %.toml,$^) PICTURE_PNG=doc/layout.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(LAYOUT_THREADS) -exit scripts/layout_picture.tcl

# Hand-off views of every level and of the sensor
HANDOFF := build/handoff
HANDOFF_CHECKS := build/handoff-checks
HANDOFF_CORNERS := SS TT FF
HANDOFF_SENSOR_VIEWS := pcm_thermal_sensor.lef $(foreach corner,$(HANDOFF_CORNERS),pcm_thermal_sensor_$(corner).lib)
HANDOFF_FILES :=

# Copy one view: destination, source, the targets that write the source, and
# the view's name for the message
define handoff_view
HANDOFF_FILES += $(1)
$(1): $(3)
	@mkdir -p $$(@D)
	@test -s $(2) || { echo "FAIL handoff: $(4) is missing or empty ($(2))"; exit 1; }
	@echo "handoff: $(4)"
	@cp $(2) $$@.part && mv $$@.part $$@
endef

# Take each level's views from its final layout, its abstract stage, the
# SDC files that synthesis writes for the flow and the same SDC files
# resolved on the final layout
$(foreach level,$(LEVELS), \
  $(eval $(call handoff_view,$(HANDOFF)/$(level)/$(level).gds,build/$(level)/final/$(level).gds,build/$(level)/final/$(level).gds,GDS of $(level))) \
  $(eval $(call handoff_view,$(HANDOFF)/$(level)/$(level).lef,build/$(level)/final/$(level).lef,build/$(level)/layout/abstract.odb,LEF of $(level))) \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_view,$(HANDOFF)/$(level)/$(level)_$(corner).lib,build/$(level)/final/$(level)_$(corner).lib,build/$(level)/layout/abstract.odb,Liberty of $(level) at $(corner)))) \
  $(eval $(call handoff_view,$(HANDOFF)/$(level)/$(level).v,build/$(level)/final/$(level).v,build/$(level)/layout/final.odb,netlist of $(level))) \
  $(eval $(call handoff_view,$(HANDOFF)/$(level)/$(level).spef,build/$(level)/final/$(level).spef,build/$(level)/layout/final.odb,SPEF of $(level))) \
  $(eval $(call handoff_view,$(HANDOFF)/$(level)/$(level)_func.sdc,build/$(level)/synth/$(level).sdc,build/$(level)/synth/$(level).v,func SDC of $(level))) \
  $(eval $(call handoff_view,$(HANDOFF)/$(level)/$(level)_scan_shift.sdc,build/$(level)/synth/$(level)_scan_shift.sdc,build/$(level)/synth/$(level).v,scan_shift SDC of $(level))) \
  $(foreach mode,func scan_shift, \
    $(eval $(call handoff_view,$(HANDOFF)/$(level)/$(level)_$(mode)_resolved.sdc,build/$(level)/final/$(level)_$(mode)_resolved.sdc,build/$(level)/final/$(level)_$(mode)_resolved.sdc,resolved $(mode) SDC of $(level)))))

# Take the committed sensor views once they match their generator
$(foreach view,$(HANDOFF_SENSOR_VIEWS), \
  $(eval $(call handoff_view,$(HANDOFF)/sensor/$(view),views/sensor/$(view),views/sensor/$(view) $(HANDOFF_CHECKS)/sensor/generated,sensor view $(view))))
$(eval $(call handoff_view,$(HANDOFF)/sensor/pcm_thermal_sensor.sv,models/pcm_thermal_sensor.sv,models/pcm_thermal_sensor.sv,sensor model))

# Write the sensor views again in a copy of the generator's folder, and
# compare them with the committed ones
$(HANDOFF_CHECKS)/sensor/generated: views/sensor/make_views.py $(addprefix views/sensor/,$(HANDOFF_SENSOR_VIEWS))
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp views/sensor/make_views.py $(@D)/
	@python3 $(@D)/make_views.py > /dev/null
	@for view in $(HANDOFF_SENSOR_VIEWS); do \
	  cmp -s views/sensor/$$view $(@D)/$$view \
	    || { echo "FAIL handoff: views/sensor/$$view differs from what make_views.py writes"; exit 1; }; \
	done
	@echo "handoff: committed sensor views match their generator"
	@touch $@

# Read every Liberty file alone, then list the views
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES) scripts/handoff_manifest.py scripts/check_liberty.tcl
	@for lib in $(filter %.lib,$(HANDOFF_FILES)); do \
	  LIBERTY=$$lib sta -no_splash -exit scripts/check_liberty.tcl || exit 1; \
	done
	@python3 scripts/handoff_manifest.py --root $(HANDOFF) --out $@ $(HANDOFF_FILES) --ordered $(LEVELS)

handoff: $(HANDOFF)/MANIFEST.txt
