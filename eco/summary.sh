#!/bin/bash
# Timing table of one ECO round from its eco/timing.tcl tables, and its threshold swaps
#
#   eco/summary.sh ROUND_DIR
set -euo pipefail

round=$1
echo "$(basename "$round"): mode func at 940 ps, hold also with scan_en released (ps)"
printf '%-6s %-6s %-9s %9s %10s %8s\n' corner check scan_en wns tns failing
for corner in SS TT FF; do
  table=$round/timing_$corner.tsv
  lines=$(grep -c '^summary' "$table" || true)
  if [ "$lines" -ne 3 ]; then
    echo "summary: $table has $lines summary lines, not 3" >&2
    exit 1
  fi
  awk -F'\t' '$1 == "summary" { printf "%-6s %-6s %-9s %9.1f %10.1f %8d\n", $2, $3, $4, $5, $6, $7 }' "$table"
done

echo
echo "failing setup endpoints at SS by start and end unit"
if grep -q '^units' "$round/timing_SS.tsv"; then
  awk -F'\t' '$1 == "units" { printf "%6d  %s -> %s\n", $4, $2, $3 }' "$round/timing_SS.tsv" | sort -rn
else
  echo "  none"
fi

if [ -f "$round/swaps.txt" ]; then
  echo
  echo "threshold swaps in this round: $(wc -l < "$round/swaps.txt")"
  awk -F'\t' '{ from = $2; to = $3; sub(/.*_ASAP7_75t_/, "", from); sub(/.*_ASAP7_75t_/, "", to);
    kind = ($2 ~ /^(SDF|DFF)/) ? "flop" : "logic"; print kind " " from " -> " to }' "$round/swaps.txt" \
    | sort | uniq -c | sed 's/^/  /'
fi
