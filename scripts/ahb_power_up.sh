#!/bin/bash
# The AHB slave at power-up, alone on its segment (tests/pcm_ahb_power_up_tb.sv),
# built with Verilator and run from a pending CONTROL write and a pending
# OT_THRESHOLD write. Prints PASS or FAIL as its last line.
set -u
out=build/checks/ahb_power_up
mkdir -p "$out"

fail() {
  echo "FAIL ahb power-up: $*"
  exit 1
}

command -v verilator >/dev/null || fail "verilator is not installed"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit's cell models cannot be found"

python3 - > "$out/files.f" <<'PYTHON' || fail "cannot list the sources from design.json"
import glob, json, os, sys
design = json.load(open("design.json"))
files = ["tb/sensor_stimulus_pkg.sv", "models/pcm_thermal_sensor.sv"] + sorted(glob.glob("models/fake*.v"))
files += [path for path in design["files"] if path != "rtl/pcm_thermal_sensor.sv"]
files += ["tests/pcm_ahb_power_up_tb.sv"]
kit = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v")))
for path in files:
    if not os.path.isfile(path):
        sys.exit(f"missing {path}")
if not kit:
    sys.exit("no kit cell models")
print("\n".join(files + [f"-v {path}" for path in kit]))
PYTHON

echo "ahb power-up: building pcm_ahb_power_up_tb"
timeout 900 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module pcm_ahb_power_up_tb -Mdir "$out/obj" -o sim -f "$out/files.f" > "$out/build.log" 2>&1 \
  || fail "the build failed, see $out/build.log"

status=0
for offset in 1 3; do
  log=$out/run-offset-$offset.log
  timeout 300 "$out/obj/sim" +offset=$offset > "$log" 2>&1
  grep -E '^(ahb power-up|ERROR|PASS|FAIL)' "$log"
  [ "$(grep -E "^(PASS|FAIL) ahb power-up" "$log" | tail -n 1)" = "PASS ahb power-up at offset $offset" ] || { echo "offset $offset: see $log"; status=1; }
done
[ "$status" -eq 0 ] || fail "a run failed"
echo "PASS ahb power-up: hreadyout high in reset and reset values kept, from pending CONTROL and OT_THRESHOLD writes"
