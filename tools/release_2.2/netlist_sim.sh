#!/bin/bash
set -uo pipefail

# ARGUMENTS
# netlist_sim.sh [--refuse PATTERN] NAME TOP SOURCE... [-- OPTION...]
# With --refuse the run must fail, and its log must hold PATTERN, so that a fault case is seen to
# fail for its own reason and not for another.
refuse=""
if [ "${1:-}" = "--refuse" ]; then
  refuse=$2
  shift 2
fi
name=$1
top=$2
shift 2

sources=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  sources+=("$1")
  shift
done
[ $# -gt 0 ] && shift

log=build/checks/$name.log
mkdir -p build/checks

for source in "${sources[@]}"; do
  if [ ! -f "$source" ]; then
    echo "$source is missing" > "$log"
    echo "$name FAIL: $source is missing"
    exit 1
  fi
done

# RUN
# The kit's specify blocks hold zero delays only, and the checks are of function. A run that
# hangs is stopped after 15 minutes and fails.
start=$SECONDS
timeout 900 poppy sim "${sources[@]}" +incdir+tests --top "$top" --seed 1 -nospecify --threads 4 "$@" > "$log" 2>&1
status=$?
seconds=$((SECONDS - start))
echo "poppy exit $status after $seconds s" >> "$log"

# RESULT
passed=$(grep -E '^NETLIST .* PASS' "$log" | tail -n 1)
reason=$(grep -E -m 1 '^(ERROR|FATAL|FAIL)|error:' "$log" | sed -E 's/^(ERROR|FATAL): [^ ]+: //')

if [ -z "$refuse" ]; then
  if [ $status -eq 0 ] && [ -n "$passed" ]; then
    echo "$name PASS: ${passed#*PASS: } ($seconds s)"
    exit 0
  fi
  echo "$name FAIL: ${reason:-poppy exit $status without a PASS line} ($seconds s, $log)"
  exit 1
fi

if [ $status -eq 0 ] || [ -n "$passed" ]; then
  echo "$name FAIL: the check passed its fault case ($seconds s, $log)"
  exit 1
fi
if ! grep -q -E "$refuse" "$log"; then
  echo "$name FAIL: the check failed, but not with '$refuse' ($seconds s, $log)"
  exit 1
fi
echo "$name PASS: refused with '$(grep -E -m 1 "$refuse" "$log" | sed 's/^ *//')' ($seconds s)"
