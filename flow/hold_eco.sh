#!/bin/bash
# Post-route hold ECO stage of bolgatanga: find, edit, route, and time again
#
#   flow/hold_eco.sh POSTROUTE_DB ECO_DIR
#
# 1. The post-route database is extracted once, and each endpoint within the margin of a hold miss is
#    listed at SS, TT and FF, one corner a session, in mode func with scan_en released, which
#    times the shift paths too (flow/hold_endpoints.tcl).
# 2. flow/hold_eco.tcl puts a chain of delay cells on each listed endpoint, moves clock cells off
#    rails without a nearby via to M5, and routes the changed nets.
# 3. Setup at 980 ps is timed at SS, TT and FF (eco/timing.tcl). Where an endpoint has less than 2 ps
#    at SS, logic cells on its path are swapped to a faster flavor (eco/vt_swap.tcl), each only with
#    10 ps of hold to spare over this database's hold WNS with scan_en released.
# 4. The new database is extracted and timed in the sessions of step 1, with no margin, and the table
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

# setup at 980 ps after the edit
setup_dir=$eco_dir/setup
mkdir -p "$setup_dir"
ET_DB=$eco_dir/bolgatanga.odb ET_CORNER=SS ET_PERIOD=980 ET_SPEF=$setup_dir/timing.spef ET_EXTRACT=1 \
  ET_OUT=$setup_dir/timing_SS $openroad "$flow_dir/../eco/timing.tcl" > "$setup_dir/timing_SS.log" 2>&1 \
  || { tail -20 "$setup_dir/timing_SS.log"; exit 1; }
pids=()
for corner in TT FF; do
  ET_DB=$eco_dir/bolgatanga.odb ET_CORNER=$corner ET_PERIOD=980 ET_SPEF=$setup_dir/timing.spef ET_EXTRACT=0 \
    ET_OUT=$setup_dir/timing_$corner BOLGATANGA_THREADS=4 $openroad "$flow_dir/../eco/timing.tcl" \
    > "$setup_dir/timing_$corner.log" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || { tail -20 "$setup_dir/timing_TT.log" "$setup_dir/timing_FF.log"; exit 1; }
done
summary_value() {
  awk -F'\t' -v corner="$2" -v check="$3" -v state="$4" \
    '$1 == "summary" && $2 == corner && $3 == check && $4 == state { print $5; found = 1 }
     END { if (!found) exit 1 }' "$1/timing_$2.tsv"
}
setup_wns=$(summary_value "$setup_dir" SS setup held)
if awk -v wns="$setup_wns" 'BEGIN { exit !(wns < 2.0) }'; then
  floors=""
  for corner in SS TT FF; do
    floors="$floors $corner $(summary_value "$setup_dir" $corner hold released)"
  done
  VS_DB=$eco_dir/bolgatanga.odb VS_SPEF=$setup_dir/timing.spef VS_PERIOD=980 \
    VS_HOLD="$setup_dir/timing_*.tsv" VS_FLOOR="$floors" VS_GUARD=10 VS_CELLS=logic VS_TARGET=2.0 \
    VS_OUT=$setup_dir $openroad "$flow_dir/../eco/vt_swap.tcl" > "$setup_dir/swap.log" 2>&1 \
    || { tail -20 "$setup_dir/swap.log"; exit 1; }
  cp "$setup_dir/bolgatanga.odb" "$eco_dir/bolgatanga.odb"
fi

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
  echo "setup WNS at SS after the edit: $setup_wns ps"
  grep -h 'FLW-014[57]' "$setup_dir/swap.log" 2>/dev/null || true
  echo "clock cells moved: $(grep -c '^moved' "$eco_dir/eco_cells.txt" || true)"
} > "$eco_dir/summary.txt"
cat "$eco_dir/summary.txt"
