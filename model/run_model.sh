#!/usr/bin/env bash
# Murphi model check

set -u

usage() {
  echo "usage: run_model.sh MODEL.m FAULT pass|fail [CONSTANT=VALUE ...]" >&2
  exit 2
}

[ $# -ge 3 ] || usage
model=$1
fault=$2
expect=$3
shift 3
name=$(basename "$model" .m)
root=$(cd "$(dirname "$0")/.." && pwd)
label="$name fault $fault${*:+ $*}"
work=${MODEL_BUILD:-$root/build/model}/${name}_fault${fault}$(printf '_%s' "$@" | tr '=' '-' | sed 's/^_$//')
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}

# Find the model checker
if ! command -v rumur >/dev/null 2>&1; then
  echo "run_model: rumur not found, installing the rumur package"
  { apt-get update >/dev/null 2>&1; apt-get install -y rumur >/dev/null 2>&1; } || { echo "FAIL $label: rumur is not installed"; exit 1; }
fi

# Select the variant and sizes
mkdir -p "$work"
cp "$model" "$work/$name.m"
for setting in "FAULT=$fault" "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $constant: [0-9]*;\$" "$work/$name.m" || { echo "FAIL $label: no constant $constant in $model"; exit 1; }
  sed -i "s/^  $constant: [0-9]*;\$/  $constant: $value;/" "$work/$name.m"
done

# Generate and compile the verifier
echo "run_model: $label: generating the verifier"
if ! rumur --threads "$threads" --deadlock-detection stuck --colour off \
     --output "$work/$name.c" "$work/$name.m" > "$work/rumur.log" 2>&1; then
  cat "$work/rumur.log"
  echo "FAIL $label: rumur could not generate the verifier"
  exit 1
fi
echo "run_model: $label: compiling"
if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/cc.log" 2>&1; then
  cat "$work/cc.log"
  echo "FAIL $label: the verifier did not compile"
  exit 1
fi

# Run the verifier against the time limit
echo "run_model: $label: checking (limit ${limit} s, $threads threads)"
start=$(date +%s)
timeout "$limit" "$work/$name" > "$work/check.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -E '[0-9]+ states, [0-9]+ rules fired' "$work/check.log" | tail -1 | sed 's/^[[:space:]]*//')
message=$(grep -A2 'error trace for the error' "$work/check.log" | tail -1 | sed 's/^[[:space:]]*//; s/^.*\.m:[0-9.-]*: //')

# Judge the result
if [ $status -eq 124 ]; then
  echo "FAIL $label: no result within $limit s"
  exit 1
fi
if [ $status -eq 0 ] && grep -q 'No error found' "$work/check.log"; then
  result=pass
elif grep -q 'error(s) found' "$work/check.log"; then
  result=fail
else
  tail -20 "$work/check.log"
  echo "FAIL $label: the verifier ended without a verdict (exit $status)"
  exit 1
fi

if [ "$result" = pass ]; then
  echo "run_model: $label: no error, $explored (${seconds} s wall)"
else
  echo "run_model: $label: error found: $message (${seconds} s wall)"
  echo "run_model: trace in $work/check.log"
fi

if [ "$result" = "$expect" ]; then
  echo "PASS $label (expected $expect)"
  exit 0
fi
echo "FAIL $label: expected $expect, got $result"
exit 1
