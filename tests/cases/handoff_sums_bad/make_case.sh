#!/usr/bin/env bash
# Writes the case's sign-off report and both manifests from the stand-in files
set -euo pipefail
cd "$(dirname "$0")"

sum() { sha256sum "$1" | cut -d' ' -f1; }

cat > report.json <<JSON
{
  "generated_by": "tests/cases/handoff_sums_bad/make_case.sh",
  "name": "tso_top",
  "inputs": {
    "build/tso_top/6_final.def": "$(sum judged/tso_top.def)",
    "build/tso_top/6_final.gds": "$(sum judged/tso_top.gds)"
  }
}
JSON

for folder in judged restreamed; do
  for file in tso_top.def tso_top.gds; do
    printf '%-28s %12s  %s\n' "$file" "$(stat -c %s "$folder/$file")" "$(sum "$folder/$file")"
  done > "$folder/MANIFEST.txt"
done
