#!/bin/bash
set -uo pipefail

# ARGUMENTS
# bench_checked.sh [--name NAME] [--rtl DIR] [--tb DIR] [--jobs N] [--refuse MESSAGE] OUT [RUN...]
# A run is one entry of the bench's plusargs, such as '+test=partial +seed=2'. Without RUN every
# entry of design.json is run. --tb takes the files of tb/ from a copy. With --refuse each run must
# fail, by its exit status or a BENCH FAIL line, with MESSAGE in an error line.
name=bench_checked
rtl=rtl
tb=tb
jobs=6
refuse=""
while [ $# -gt 0 ]; do
  case $1 in
    --name) name=$2; shift 2 ;;
    --rtl) rtl=${2%/}; shift 2 ;;
    --tb) tb=${2%/}; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --refuse) refuse=$2; shift 2 ;;
    *) break ;;
  esac
done
out=$1
shift
mkdir -p "$out"
[ "$jobs" -gt 6 ] && jobs=6

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "$name FAIL: design.json lists no runs of the bench"
  exit 1
fi

# SOURCES
# The bench's files and the design's come from design.json, with the RTL and tb/ taken from their
# folders. The clock gate wrapper instantiates the kit's ICG cell, whose model is read as a library.
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  echo "$name FAIL: no cell models at $cells"
  exit 1
fi

python3 - "$rtl" "$tb" > "$out/files.f" <<'EOF' || { echo "$name FAIL: design.json cannot be read"; exit 1; }
import glob
import json
import sys

rtl, tb = sys.argv[1:]


def moved(path):
    for folder, copy in (("rtl", rtl), ("tb", tb)):
        if path == folder or path.startswith(folder + "/"):
            return copy + path[len(folder):]
    return path


design = json.load(open("design.json"))
bench = design["bench"]
for folder in bench["inc"]:
    print(f"+incdir+{moved(folder)}")
for path in bench["files"]:
    print(moved(path))
for path in sorted(glob.glob("macros/*.v")):
    print(path)
for path in design["files"]:
    print(moved(path))
print(moved("tb/gbuffer_writer_checked_tb.sv"))
EOF

options=(-f "$out/files.f" -v "$cells" --timescale 1ns/1ps --top gbuffer_writer_checked_tb -nospecify --build-threads 1)

# BUILD
if ! poppy elab "${options[@]}" > "$out/build.log" 2>&1; then
  echo "$name FAIL: the bench does not build: $(grep -m 1 -i 'error' "$out/build.log") ($out/build.log)"
  exit 1
fi

# RUNS
# One thread a run, and up to six runs side by side. A run that hangs is stopped after 10 minutes.
run_one() {
  local index=$1
  local plusargs=$2
  local log=$out/run$index.log
  local start=$EPOCHREALTIME

  # shellcheck disable=SC2086
  timeout 600 poppy sim "${options[@]}" --seed 1 --threads 1 $plusargs > "$log" 2>&1
  local status=$?
  local seconds
  seconds=$(awk -v start="$start" -v end="$EPOCHREALTIME" 'BEGIN { printf "%.1f", end - start }')
  echo "poppy exit $status after $seconds s" >> "$log"

  local passed reason
  passed=$(grep -c '^BENCH PASS' "$log")
  reason=$(grep -E -m 1 '^(ERROR|FATAL)|^BENCH FAIL|error:' "$log" | sed -E 's/^(ERROR|FATAL): [^ ]+: //')
  [ $status -eq 124 ] && reason="stopped after 600 s"

  # The sign-off bench's own checks print an error line and BENCH FAIL but exit 0.
  local result
  if [ -z "$refuse" ]; then
    if [ $status -eq 0 ] && [ "$passed" -gt 0 ] && [ -z "$reason" ]; then
      result="PASS"
    else
      result="FAIL: ${reason:-poppy exit $status without a BENCH PASS line}, $log"
    fi
  elif [ $status -eq 0 ] && [ "$passed" -gt 0 ] && [ -z "$reason" ]; then
    result="FAIL: the run passed its changed copy, $log"
  elif [ $status -eq 124 ]; then
    result="FAIL: $reason, $log"
  elif awk -v message="$refuse" '/^(ERROR|FATAL)/ && index($0, message) { found = 1 } END { exit !found }' "$log"; then
    result="PASS: refused with '$refuse'"
  else
    result="FAIL: the run failed, but not with '$refuse': ${reason:-poppy exit $status}, $log"
  fi
  echo "$name $plusargs $result ($seconds s)" > "$out/run$index.result"
}

start=$EPOCHREALTIME
rm -f "$out"/run*.result "$out"/run*.log
for index in "${!runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_one "$index" "${runs[$index]}" &
done
wait

# RESULT
failed=0
for index in "${!runs[@]}"; do
  if [ -f "$out/run$index.result" ]; then
    cat "$out/run$index.result"
    grep -q ' FAIL: ' "$out/run$index.result" && failed=$((failed + 1))
  else
    echo "$name ${runs[$index]} FAIL: no result"
    failed=$((failed + 1))
  fi
done
seconds=$(awk -v start="$start" -v end="$EPOCHREALTIME" 'BEGIN { printf "%.1f", end - start }')
count="${#runs[@]} runs"
[ ${#runs[@]} -eq 1 ] && count="1 run"
if [ $failed -gt 0 ]; then
  echo "$name FAIL: $failed of $count failed ($seconds s)"
  exit 1
fi
echo "$name PASS: $count ($seconds s)"
