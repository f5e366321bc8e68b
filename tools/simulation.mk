# The project's own checks (poppy for the four-state run, laypnr for flat timing)
#
# None of these builds its inputs: each fails and names what is missing, so
# run them after the layout and sign-off runs that they read.

CHECK_LEVELS := pcm_slice pcm_missbuf pcm_top
CHECK_THREADS ?= 4
FLAT_SOURCE ?= signoff
CHECK_TIMER = laypnr -threads $(CHECK_THREADS) -no_splash -exit
OWN_CHECKS := check-pcm_top-four-state $(foreach level,$(CHECK_LEVELS),check-$(level)-scan-shift) \
  check-pcm_top-flat-timing check-targets

.PHONY: own-checks $(OWN_CHECKS)

# No control output of the top unknown after reset, with traffic
check-pcm_top-four-state:
	tools/four_state.sh

# Shift a pattern through every chain of a level's stitched netlist
$(foreach level,$(CHECK_LEVELS),check-$(level)-scan-shift): check-%-scan-shift:
	python3 scripts/scan_shift.py $*

# Time the levels flat, from the sign-off runs' netlists and parasitics
# (FLAT_SOURCE=latest takes the most advanced netlist of each level, and
# FLAT_SOURCE=final the flow's final netlists and extraction)
check-pcm_top-flat-timing:
	FLAT_SOURCE=$(FLAT_SOURCE) FLAT_THREADS=$(CHECK_THREADS) $(CHECK_TIMER) scripts/flat_timing.tcl

# Cells, SRAMs, thresholds, floorplan, SRAM power and drop across levels
check-targets:
	python3 scripts/check_targets.py

# Run every own check, and list the verdicts at the end
own-checks:
	@mkdir -p build/checks
	@rm -f build/checks/verdicts.txt
	@for check in $(OWN_CHECKS); do \
	  echo "own checks: $$check"; \
	  $(MAKE) -s $$check 2>&1 | tee build/checks/$$check.log; \
	  grep -E '^(PASS|FAIL) ' build/checks/$$check.log | tail -1 >> build/checks/verdicts.txt \
	    || echo "FAIL $$check printed no verdict" >> build/checks/verdicts.txt; \
	done
	@echo "own checks:"
	@cat build/checks/verdicts.txt
	@! grep -q '^FAIL' build/checks/verdicts.txt
