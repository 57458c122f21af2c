#!/bin/bash
set -euo pipefail

# Usage: eco_diff.sh OLD.v NEW.v OUT_DIR [OPTIONS OF scripts/eco_patch.py]
# Writes OUT_DIR/patch.json, the functional difference of NEW from OLD as cells and reconnected
# register inputs. Random simulation finds most changed points; the equivalence checker then
# compares the patched old netlist with the new one, register by register, and each point it
# finds different (a flip-flop's data, a clock gate's enable) is added, until the two are
# proved equal.
old=$1
new=$2
out=$(realpath -m "$3")
shift 3
options=("$@")
rm -rf "$out"
mkdir -p "$out/in"

cells=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
    libs+=($(ls "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_*.lib* | sort))
done
for macro in fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256 fakeram7_64x28; do
    libs+=("$cells/$macro.lib")
done

cp "$new" "$out/in/new.v"
{
    echo "input_paths: [in/patched.v, in/new.v]"
    echo "verilog_design1_top: gbuffer_writer"
    echo "verilog_design2_top: gbuffer_writer"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "registers: paired"
    echo "clock: clk"
    echo "constants: {scan_en: 0}"
    echo "threads: 8"
    echo "budget_wall_s: 1800"
    echo "report_json: report.json"
} > "$out/job.yaml"

: > "$out/forced.jsonl"
for round in $(seq 1 60); do
    python3 scripts/eco_patch.py "${options[@]}" "$old" "$new" "$out/forced.jsonl" "$out/patch.json" "$out/in/patched.v" "${libs[@]}" \
        > "$out/patch_$round.log"
    status=0
    (cd "$out" && eqcheck --config job.yaml > "eqcheck_$round.log" 2>&1) || status=$?
    if [ $status -eq 0 ]; then
        grep -E '^(points|patch)' "$out/patch_$round.log"
        echo "ECO patch proved equal to the new netlist after $round rounds"
        exit 0
    fi
    if [ $status -ne 1 ]; then
        tail -n 5 "$out/eqcheck_$round.log"
        echo "FAIL the equivalence check gave no answer (exit $status) in round $round"
        exit 1
    fi
    python3 - "$out/report.json" "$out/forced.jsonl" <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
found = 0
with open(sys.argv[2], "a") as forced:
    for difference in report["comparison"]["differences"]:
        name, _, kind = difference["candidate"].rpartition(":")
        pin = {"data": "D", "input": "ENA"}.get(kind)
        if pin is None or not name:
            raise SystemExit(f"FAIL a difference that the patch cannot take: {difference['candidate']}")
        forced.write(json.dumps(["pin", name, pin]) + "\n")
        found += 1
if not found:
    raise SystemExit("FAIL the check found a difference but reported none")
EOF
done
echo "FAIL no equal patch after 60 rounds"
exit 1
