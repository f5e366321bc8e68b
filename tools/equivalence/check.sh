#!/bin/sh
# Equivalence of a netlist with the RTL

set -e
here=$(cd "$(dirname "$0")" && pwd)

# Work in the real folder, because eqcheck refuses paths through links
rm -rf "$EQ_DIR"
mkdir -p "$EQ_DIR/in"
work=$(cd "$EQ_DIR" && pwd -P)
echo "equivalence: $EQ_TOP, $EQ_NETLIST against the RTL, in $work"

# Write the reference without the scan outputs, which only the stitched netlist drives
libs=""
for lib in $EQ_LIBS; do libs="$libs --lib $lib"; done
boxes=""
for box in $EQ_BOXES; do boxes="$boxes --blackbox $box"; done
if ! gatesyn ref --top "$EQ_TOP" $libs $boxes --remove-port scan_out \
    --findings "$work/in/reference.found" -o "$work/in/reference.v" $EQ_RTL > "$work/reference.log" 2>&1; then
  cat "$work/reference.log"
  echo "equivalence: the reference could not be written"
  exit 1
fi

# Copy the netlist with scan_out turned into an inner wire
awk '
  /^module / { header = 1 }
  header {
    gsub(/scan_out, */, "")
    gsub(/, *scan_out *\)/, ")")
    if ($0 ~ /;/) header = 0
  }
  /^ *output .*[ ]scan_out;/ { sub(/output/, "wire") }
  { print }
' "$EQ_NETLIST" > "$work/in/netlist.v"

# Let an x of the RTL take any value only where the RTL writes one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/reference.found"; then
  golden_x=dont_care
  echo "equivalence: the RTL leaves values open, so x is taken as don't care:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/reference.found"
fi

# Fill in the job
more=""
if [ -d "$EQ_STAGES" ]; then
  cp -r "$EQ_STAGES" "$work/in/stages"
  more="hints: ['in/stages']"
fi
set -- $EQ_CLOCKS
if [ $# -gt 1 ]; then
  more="$more\ncontrol_rule: off"
fi
lib_list=$(for lib in $EQ_LIBS; do printf "'%s', " "$lib"; done | sed 's/, $//')
clock_list=$(for clock in $EQ_CLOCKS; do printf "'%s', " "$clock"; done | sed 's/, $//')
sed -e "s|@TOP@|$EQ_TOP|" -e "s|@LIBS@|$lib_list|" -e "s|@CLOCKS@|$clock_list|" \
    -e "s|@GOLDEN_X@|$golden_x|" -e "s|@MORE@|$more|" \
    "$here/job.yaml.in" > "$work/job.yaml"

# Prove
cd "$work"
set +e
eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
set -e
grep -E 'Verdict|difference' eqcheck.log | tail -5
if [ $status -ne 0 ]; then
  echo "equivalence: $EQ_TOP NOT proved (eqcheck exit $status), see $work/eqcheck.log"
  exit 1
fi
echo "equivalence: $EQ_TOP proved"
