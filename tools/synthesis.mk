# Synthesis and equivalence (gatesyn, eqcheck)

SYNTH_LEVELS := pcm_slice pcm_missbuf pcm_top
SYNTH_THREADS ?= 6
SYNTH_BUILD := build
SYNTH_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Kit libraries: SS corner, three thresholds, then the macros
SYNTH_THRESHOLDS := R L SL
SYNTH_CELL_LIBS := $(foreach t,$(SYNTH_THRESHOLDS),\
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(t)VT_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(t)VT_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(t)VT_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(t)VT_SS_nldm_220122.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(t)VT_SS_nldm_220123.lib)
SYNTH_MACROS := fakeram_256x64 fakeram_256x128 fakeram7_256x34 fakeregfile_64x64
SYNTH_MACRO_LIBS := $(foreach m,$(SYNTH_MACROS),$(SYNTH_LIB_DIR)/$(m).lib)

# Views for the wire estimate
SYNTH_VIEWS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach t,$(SYNTH_THRESHOLDS),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(t)_1x_220121a.lef) \
  $(foreach m,$(SYNTH_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef) \
  $(FLOW_HOME)/platforms/asap7/setRC.tcl

# Sensor view at SS
SYNTH_SENSOR_LIB := views/sensor/pcm_thermal_sensor_SS.lib

# Black boxes and clocks of each level
SYNTH_BOXES_pcm_slice :=
SYNTH_BOXES_pcm_missbuf :=
SYNTH_BOXES_pcm_top := pcm_slice pcm_missbuf
SYNTH_CLOCKS_pcm_slice := clk
SYNTH_CLOCKS_pcm_missbuf := clk
SYNTH_CLOCKS_pcm_top := clk hclk

# List the RTL files of a level: the package, the level's module, and every
# rtl/ module named in a file already on the list (one module per file)
define synth_rtl_files
$(shell list="rtl/pcm_pkg.sv rtl/$(1).sv"; todo="rtl/$(1).sv"; \
  while [ -n "$$todo" ]; do \
    next=""; \
    for file in $$todo; do \
      for name in $$(grep -ow 'pcm_[a-z0-9_]*' $$file 2>/dev/null | sort -u); do \
        case " $$list " in (*" rtl/$$name.sv "*) continue;; esac; \
        if [ -f rtl/$$name.sv ]; then list="$$list rtl/$$name.sv"; next="$$next rtl/$$name.sv"; fi; \
      done; \
    done; \
    todo="$$next"; \
  done; \
  echo $$list)
endef

# Copy an SDC with the files that it sources written in place
SYNTH_FLATTEN_SDC := awk 'function emit(path, line, parts, count, name) { \
    while ((getline line < path) > 0) { \
      if (line ~ /^source \[file join \[file dirname \[info script\]\] /) { \
        count = split(line, parts, " "); name = parts[count]; sub(/\]/, "", name); emit("constraints/" name) \
      } else print line \
    } \
    close(path) \
  } \
  BEGIN { emit(ARGV[1]); exit }'

.PHONY: synth-all equivalence-all synth-force
synth-all: $(addprefix synth-,$(SYNTH_LEVELS))
equivalence-all: $(addprefix equivalence-,$(SYNTH_LEVELS))
synth-force:

define synth_level
$(1)_SYNTH_DIR := $(SYNTH_BUILD)/$(1)/synth
$(1)_RTL := $$(call synth_rtl_files,$(1))
$(1)_SDC := $$(wildcard constraints/$(1)_*.sdc) \
  $$(filter-out $(foreach l,$(SYNTH_LEVELS),constraints/$(l)_%),$$(wildcard constraints/*.sdc))
$(1)_LIBS := $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS) $(if $(filter pcm_top,$(1)),$(SYNTH_SENSOR_LIB))

.PHONY: synth-$(1) equivalence-$(1)
synth-$(1): $$($(1)_SYNTH_DIR)/$(1).v

# Record the inputs of synthesis with their sha256. The file changes, and the
# netlist is built again, only when a content changes, whatever the dates.
$$($(1)_SYNTH_DIR)/inputs.sha256: synth-force
	@mkdir -p $$(@D)
	@{ sha256sum $$($(1)_RTL) $$($(1)_SDC) $$($(1)_LIBS) $(SYNTH_VIEWS) tools/synthesis.tcl tools/synthesis.mk; \
	   echo "boxes: $(SYNTH_BOXES_$(1))"; gatesyn --version; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "synthesis: inputs of $(1) changed"; fi

# Synthesize, then fail on any constraint that did not apply
$$($(1)_SYNTH_DIR)/$(1).v: $$($(1)_SYNTH_DIR)/inputs.sha256
	@echo "synthesis: $(1) ($$(words $$($(1)_RTL)) RTL files)"
	@rm -f $$@
	@rm -rf $$($(1)_SYNTH_DIR)/stages
	@printf '%s\n' $$($(1)_RTL) > $$($(1)_SYNTH_DIR)/files.txt
	@$(SYNTH_FLATTEN_SDC) constraints/$(1)_func.sdc > $$($(1)_SYNTH_DIR)/$(1).sdc
	@$(SYNTH_FLATTEN_SDC) constraints/$(1)_scan_shift.sdc > $$($(1)_SYNTH_DIR)/$(1)_scan_shift.sdc
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EXTRA_LIBS="$(if $(filter pcm_top,$(1)),$(SYNTH_SENSOR_LIB))" \
	  gatesyn tools/synthesis.tcl $(1) $$($(1)_SYNTH_DIR) $$($(1)_SYNTH_DIR)/files.txt \
	  constraints/$(1)_func.sdc $(SYNTH_BOXES_$(1)) > $$($(1)_SYNTH_DIR)/log.txt 2>&1 \
	  || { tail -20 $$($(1)_SYNTH_DIR)/log.txt; rm -f $$@; exit 1; }
	@if grep -n 'SDC-0\|ERROR' $$($(1)_SYNTH_DIR)/log.txt; then \
	  echo "synthesis: $(1) constraints did not apply as written"; rm -f $$@; exit 1; fi
	@grep 'FLOW-040' $$($(1)_SYNTH_DIR)/log.txt
	@echo "synthesis: $(1) done, reports in $$($(1)_SYNTH_DIR)"

# Prove the netlist (EQ_NETLIST, default the synthesized one) equal to the RTL
equivalence-$(1): $$(if $$(EQ_NETLIST),,$$($(1)_SYNTH_DIR)/$(1).v)
	@EQ_TOP=$(1) EQ_NETLIST=$$(or $$(EQ_NETLIST),$$($(1)_SYNTH_DIR)/$(1).v) \
	  EQ_DIR=$(SYNTH_BUILD)/$(1)/eqcheck EQ_STAGES=$$($(1)_SYNTH_DIR)/stages \
	  EQ_CLOCKS="$(SYNTH_CLOCKS_$(1))" EQ_BOXES="$(SYNTH_BOXES_$(1))" \
	  EQ_LIBS="$$(abspath $$($(1)_LIBS))" EQ_RTL="$$(abspath $$($(1)_RTL))" \
	  sh tools/equivalence/check.sh
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))

# Fail early when a tool of this file is missing
.PHONY: tools-check
tools-check::
	@for tool in gatesyn eqcheck; do command -v $$tool >/dev/null || { echo "tools: $$tool is not installed"; exit 1; }; done
