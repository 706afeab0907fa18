#!/bin/bash
# Post-route hold ECO stage of bolgatanga: find, edit, route, and time again
#
#   flow/hold_eco.sh POSTROUTE_DB ECO_DIR
#
# 1. The post-route database is extracted once, and each endpoint within the margin of a hold miss is
#    listed at SS, TT and FF, one corner a session, in mode func with scan_en released, which
#    times the shift paths too (flow/hold_endpoints.tcl).
# 2. flow/hold_eco.tcl puts a chain of delay cells on each listed endpoint and routes the changed nets.
# 3. The new database is extracted and timed in the same three sessions, with no margin, and the table
#    of both timings goes to ECO_DIR/summary.txt.
# Any session that fails, and any list without its summary line, stops the stage.
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 POSTROUTE_DB ECO_DIR" >&2
  exit 2
fi
input_db=$1
eco_dir=$2
# The stage aims at the FF hold that release 1.1 signed off, 5.7 ps, plus the error between these
# sessions and sign-off (about 2 ps), so endpoints within 8 ps are taken; a delay cell adds about
# 20 ps at FF.
margin=8
flow_dir=$(dirname "$0")
openroad=${OPENROAD:-openroad -no_init -no_splash -exit}
# The timing sessions run side by side on two threads each; the router takes the pinned count.
session_threads=2
corners="SS TT FF"

# time DB LABEL MARGIN: extract in the first session, then the other two side by side
time_database() {
  local db=$1 label=$2 session_margin=$3
  local first=1 pids=() names=()
  for corner in $corners; do
    local out=$eco_dir/${label}_${corner}.tsv
    local log=$eco_dir/${label}_${corner}.log
    if [ $first -eq 1 ]; then
      HE_DB=$db HE_CORNER=$corner HE_SPEF=$eco_dir/$label.spef HE_EXTRACT=1 \
        HE_MARGIN=$session_margin HE_OUT=$out BOLGATANGA_THREADS=$session_threads \
        $openroad $flow_dir/hold_endpoints.tcl > "$log" 2>&1 || { tail -20 "$log"; return 1; }
      first=0
    else
      HE_DB=$db HE_CORNER=$corner HE_SPEF=$eco_dir/$label.spef HE_EXTRACT=0 \
        HE_MARGIN=$session_margin HE_OUT=$out BOLGATANGA_THREADS=$session_threads \
        $openroad $flow_dir/hold_endpoints.tcl > "$log" 2>&1 &
      pids+=($!)
      names+=("$log")
    fi
  done
  local failed=0
  for index in "${!pids[@]}"; do
    if ! wait "${pids[$index]}"; then
      tail -20 "${names[$index]}"
      failed=1
    fi
  done
  for corner in $corners; do
    local out=$eco_dir/${label}_${corner}.tsv
    if ! grep -q '^summary' "$out"; then
      echo "hold eco: $out has no summary line" >&2
      failed=1
    fi
  done
  return $failed
}

mkdir -p "$eco_dir"
time_database "$input_db" before "$margin"
ECO_DB=$input_db ECO_DIR=$eco_dir ECO_ENDPOINTS="$eco_dir/before_*.tsv" ECO_HOLD_MARGIN=$margin \
  $openroad $flow_dir/hold_eco.tcl > "$eco_dir/eco.log" 2>&1 || { tail -20 "$eco_dir/eco.log"; exit 1; }
time_database "$eco_dir/bolgatanga.odb" after 0

{
  echo "mode func; hold with scan_en released (ps)"
  printf '%-6s %-5s %9s %10s %6s %9s %10s %6s %9s\n' stage corner setup_wns setup_tns fail \
    hold_wns hold_tns fail listed
  for label in before after; do
    for corner in $corners; do
      file=$eco_dir/${label}_${corner}.tsv
      listed=$(grep -c '^endpoint' "$file" || true)
      grep '^summary' "$file" | awk -v label=$label -v listed=$listed -F'\t' \
        '{printf "%-6s %-5s %9.1f %10.1f %6d %9.1f %10.1f %6d %9d\n", label, $2, $3, $4, $5, $6, $7, $8, listed}'
    done
  done
  echo "delay cells: $(grep -c '^delay' "$eco_dir/eco_cells.txt" || true)," \
    "skipped endpoints: $(grep -c '^skipped' "$eco_dir/eco_cells.txt" || true)," \
    "listed within $margin ps before, below 0 ps after"
  grep -h 'DRT-0199\|Number of violations' "$eco_dir/eco.log" | tail -1 || true
} > "$eco_dir/summary.txt"
cat "$eco_dir/summary.txt"
