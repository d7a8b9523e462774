#!/usr/bin/env bash
# Registers whose next state differs between two syntheses, by eqcheck with registers paired
#
# Usage: tools/eco_compare.sh FOLDER OLD_NETLIST NEW_NETLIST CHANGED
# The rule exports EQUIV_TOP, EQUIV_LIBS, EQUIV_CLOCKS and THREADS. CHANGED gets one line
# "INSTANCE D" for each register whose data input differs, and is empty where eqcheck proves the
# two equal. Every other point must be proved equal: an undecided point, a cut-short list or a
# point of another kind stops the step.
set -euo pipefail

folder=$1
old=$(realpath "$2")
new=$(realpath "$3")
changed=$4

# eqcheck refuses a path through a symbolic link and inputs in its own folder.
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp "$old" "$work/in/old.v"
cp "$new" "$work/in/new.v"

{
  echo "input_paths: ['in/old.v', 'in/new.v']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: [$(for lib in $EQUIV_LIBS; do printf "'%s', " "$(realpath "$lib")"; done | sed 's/, $//')]"
  echo "registers: paired"
  echo "clock: [$(printf "'%s', " $EQUIV_CLOCKS | sed 's/, $//')]"
  echo "control_rule: off"
  echo "threads: $THREADS"
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Exit 0 proves every register equal, 1 lists the differences, and 2 is no answer.
status=0
(cd "$work" && eqcheck --config job.yaml) || status=$?
case $status in
  0)
    : > "$changed"
    echo "changed: none, eqcheck proves the two syntheses equal register by register"
    exit 0
    ;;
  1)
    ;;
  *)
    echo "eqcheck ended with exit $status, with some point left open"
    exit 1
    ;;
esac

python3 - "$work/report.json" "$changed" <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
comparison = report['comparison']
diagnosis = report['diagnosis']
if comparison['differences_truncated'] or diagnosis['undecided']:
    sys.exit('eqcheck cut its list of differences short or left points undecided')
points = sorted({difference['candidate'] for difference in comparison['differences']}
                | {failing['candidate'] for failing in diagnosis['failing']})
with open(sys.argv[2], 'w') as out:
    for point in points:
        name, _, kind = point.rpartition(':')
        if kind != 'data':
            sys.exit(f'{point}: only changed register data inputs are handled')
        out.write(f'{name} D\n')
        print(f'changed: {name} D')
EOF
