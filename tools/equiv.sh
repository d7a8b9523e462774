#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL, by gatesyn's reference and eqcheck
#
# Usage: tools/equiv.sh FOLDER NETLIST
# The rule exports EQUIV_TOP, EQUIV_RTL, EQUIV_INCLUDE, EQUIV_LIBS, EQUIV_STAGES,
# EQUIV_CLOCKS, EQUIV_CONSTANTS (name=value ...), EQUIV_REMOVED_PORTS and THREADS.
set -euo pipefail

folder=$1
netlist=$(realpath "$2")
stages=$(realpath "$EQUIV_STAGES")

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs
# in the real folder with its inputs one level below.
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

remove_flags=()
for port in $EQUIV_REMOVED_PORTS; do
  remove_flags+=(--remove-port "$port")
done
lib_flags=()
for lib in $EQUIV_LIBS; do
  lib_flags+=(--lib "$(realpath "$lib")")
done
rtl=()
for file in $EQUIV_RTL; do
  rtl+=("$(realpath "$file")")
done

gatesyn ref --top "$EQUIV_TOP" "${lib_flags[@]}" -I "$(realpath "$EQUIV_INCLUDE")" "${remove_flags[@]}" \
  --threads "$THREADS" --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl[@]}"

# The scan outputs leave the copy of the netlist too: they become inner wires.
python3 - "$netlist" "$work/in/net.v" "$EQUIV_TOP" $EQUIV_REMOVED_PORTS <<'EOF'
import re
import sys

source, target, top, *ports = sys.argv[1:]
text = open(source).read()
head = re.search(r'module\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
names = [name.strip() for name in head.group(1).split(',')]
kept = [name for name in names if name.lstrip('\\').strip() not in ports]
text = text[:head.start(1)] + ',\n    '.join(kept) + text[head.end(1):]
for port in ports:
    text, count = re.subn(r'\boutput(\s+\[[^\]]*\])?\s+' + re.escape(port) + r'\s*;',
                          lambda match: 'wire' + (match.group(1) or '') + ' ' + port + ';', text)
    if count != 1:
        sys.exit(f'{port}: expected one output declaration, found {count}')
open(target, 'w').write(text)
EOF

cp -r "$stages" "$work/in/stages"

# Where the RTL leaves a value open, any value of the netlist passes there.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: [$(for lib in $EQUIV_LIBS; do printf "'%s', " "$(realpath "$lib")"; done | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [$(printf "'%s', " $EQUIV_CLOCKS | sed 's/, $//')]"
  echo "constants: {$(printf '%s, ' $EQUIV_CONSTANTS | sed 's/=/: /g; s/, $//')}"
  # With several clocks the checker cannot judge pulses across them: glitches and
  # crossings are left to sign-off's crossing check and the bench.
  if [ "$(echo $EQUIV_CLOCKS | wc -w)" -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "hints: ['in/stages']"
  echo "threads: $THREADS"
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Only exit 0 is a proof: 1 is a difference and 2 no answer.
cd "$work"
eqcheck --config job.yaml
