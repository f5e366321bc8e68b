#!/bin/bash
# Four-state simulation of the top (poppy)

# Usage: tools/four_state.sh [ORIGINAL=COPY ...], each pair running a copy
# in place of one source file
set -u
out=build/checks/four_state
timeout_seconds=${FOUR_STATE_TIMEOUT:-600}
mkdir -p "$out"
log=$out/run.log

fail() {
  echo "FAIL four-state: $*"
  exit 1
}

command -v poppy >/dev/null || fail "poppy is not installed"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit's cell models cannot be found"

# List the sources: the RTL of the top without the sensor's stub, the
# simulation models, the kit cells as a library, the testbench models
# and the own bench with its checker
python3 - "$@" > "$out/files.f" <<'EOF' || fail "cannot list the sources from design.json"
import glob, json, os, sys
design = json.load(open("design.json"))
replace = dict(argument.split("=", 1) for argument in sys.argv[1:])
files = ["tb/sensor_stimulus_pkg.sv", "models/pcm_thermal_sensor.sv"] + sorted(glob.glob("models/fake*.v"))
files += [path for path in design["files"] if path != "rtl/pcm_thermal_sensor.sv"]
files += [path for path in design["bench"]["files"] if path not in ("tb/sensor_stimulus_pkg.sv", "tb/pcm_tb.sv")]
files += ["tests/pcm_four_state_tb.sv", "tests/pcm_control_known.sv"]
for original in replace:
    if original not in files:
        sys.exit(f"{original} is no source of the run")
files = [replace.get(path, path) for path in files]
for path in files:
    if not os.path.isfile(path):
        sys.exit(f"missing {path}")
kit = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v")))
if not kit:
    sys.exit("no kit cell models")
print("\n".join(files + [f"-v {path}" for path in kit]))
EOF
for pair in "$@"; do
  echo "four-state: ${pair%%=*} replaced by ${pair#*=}"
done

# Compile and run at once, printing the bench's progress
echo "four-state: simulating pcm_top with $(grep -vc '^-v' "$out/files.f") source files"
timeout "$timeout_seconds" poppy sim -f "$out/files.f" --top pcm_four_state_tb --timescale 1ns/1ps \
  -nospecify --threads 2 --seed 1 > "$log" 2>&1
status=$?
grep -E '^(four-state|control outputs|ERROR)' "$log"
[ "$status" -eq 124 ] && fail "the simulation timed out after $timeout_seconds s"

# Judge the run by its summary lines
summary=$(grep -E '^control outputs: [0-9]+ clk and [0-9]+ hclk cycles checked, [0-9]+ unknown values$' "$log")
bench=$(grep -E '^four-state: [0-9]+ testbench errors in [0-9]+ cycles$' "$log")
[ -n "$summary" ] || fail "no summary of the control outputs (exit $status), see $log"
[ -n "$bench" ] || fail "the bench did not finish (exit $status), see $log"
read -r clk_cycles hclk_cycles unknown <<< "$(echo "$summary" | sed -E 's/[^0-9]+/ /g')"
errors=$(echo "$bench" | sed -E 's/^four-state: ([0-9]+) .*/\1/')
outputs=$(grep -E '^control outputs: .* unknown in' "$log" | cut -d' ' -f3 | sort -u | tr '\n' ' ')
figure="$unknown unknown values over $clk_cycles clk and $hclk_cycles hclk cycles"
[ "$clk_cycles" -gt 1000 ] && [ "$hclk_cycles" -gt 250 ] || fail "$figure, too short a run"
[ "$unknown" -eq 0 ] || fail "$figure (${outputs% }), see $log"
[ "$errors" -eq 0 ] || fail "$figure, but $errors testbench errors"
[ "$status" -eq 0 ] || fail "$figure, but the simulator exited with $status"
echo "PASS four-state: $figure"
