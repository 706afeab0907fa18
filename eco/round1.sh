#!/bin/bash
# Round 1 of the 940 ps ECO revision: threshold swaps on the setup paths that fail at 940 ps
#
#   eco/round1.sh BASE_ROUND_DIR PREVIOUS_ROUND_DIR ROUND_DIR
#
# The swaps (eco/vt_swap.tcl) change only implant layers, so nothing is placed, legalized or routed
# again and no cell moves. They are chosen at SS from the previous round's timing, and the result is
# timed at SS, TT and FF (eco/timing.tcl). The round stands only if hold at every corner, with
# scan_en held and released, is no worse than in round 0, the base; otherwise the swaps are chosen
# again from logic cells only, and then with larger hold guards. What setup still misses is left to
# the next round.
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 BASE_ROUND_DIR PREVIOUS_ROUND_DIR ROUND_DIR" >&2
  exit 2
fi
base=$1
previous=$2
round=$3
eco_dir=$(dirname "$0")
flow_dir=$eco_dir/../flow
openroad=${OPENROAD:-openroad -no_init -no_splash -exit}
period=940

# hold_wns DIR CORNER SCAN_EN: hold WNS of a round at one corner
hold_wns() {
  awk -F'\t' -v corner="$2" -v state="$3" \
    '$1 == "summary" && $2 == corner && $3 == "hold" && $4 == state { print $5; found = 1 }
     END { if (!found) exit 1 }' "$1/timing_$2.tsv"
}

# time_round DIR: SS extracts, then TT and FF side by side
time_round() {
  local dir=$1 pids=()
  ET_DB=$dir/bolgatanga.odb ET_CORNER=SS ET_PERIOD=$period ET_SPEF=$dir/timing.spef ET_EXTRACT=1 \
    ET_OUT=$dir/timing_SS $openroad "$eco_dir/timing.tcl" > "$dir/timing_SS.log" 2>&1 \
    || { tail -20 "$dir/timing_SS.log"; return 1; }
  for corner in TT FF; do
    ET_DB=$dir/bolgatanga.odb ET_CORNER=$corner ET_PERIOD=$period ET_SPEF=$dir/timing.spef ET_EXTRACT=0 \
      ET_OUT=$dir/timing_$corner BOLGATANGA_THREADS=4 $openroad "$eco_dir/timing.tcl" \
      > "$dir/timing_$corner.log" 2>&1 &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || { tail -20 "$dir/timing_TT.log" "$dir/timing_FF.log"; return 1; }
  done
}

# Swaps are judged against the base's hold WNS with scan_en released, the lower of the two states.
floors=""
for corner in SS TT FF; do
  floors="$floors $corner $(hold_wns "$base" $corner released)"
done

rm -rf "$round"
mkdir -p "$round"
accepted=""
# A flop swapped to a faster flavor loads its clock leaf differently, which can move the mean clock
# arrival that the port delays count from, and with it the hold of every input port path (1.4 ps at
# TT in run r12). After the first attempt, only logic cells are swapped.
for choice in 10:all 10:logic 20:logic 30:logic; do
  guard=${choice%:*}
  cells=${choice#*:}
  attempt=$round/guard_${guard}_$cells
  mkdir -p "$attempt"
  VS_DB=$previous/bolgatanga.odb VS_SPEF=$previous/timing.spef VS_PERIOD=$period \
    VS_HOLD="$previous/timing_*.tsv" VS_FLOOR="$floors" VS_GUARD=$guard VS_CELLS=$cells VS_TARGET=2.0 \
    VS_OUT=$attempt $openroad "$eco_dir/vt_swap.tcl" > "$attempt/swap.log" 2>&1 \
    || { tail -20 "$attempt/swap.log"; exit 1; }
  grep 'FLW-014[57]' "$attempt/swap.log"
  time_round "$attempt"

  failed=0
  for corner in SS TT FF; do
    for state in held released; do
      before=$(hold_wns "$base" $corner $state)
      after=$(hold_wns "$attempt" $corner $state)
      if awk -v a="$after" -v b="$before" 'BEGIN { exit !(a < b) }'; then
        echo "round1: guard $guard ps, $cells cells: hold at $corner, scan_en $state, $after ps below the base's $before ps"
        failed=1
      fi
    done
  done
  if [ $failed -eq 0 ]; then
    accepted=$attempt
    break
  fi
done
if [ -z "$accepted" ]; then
  echo "round1: hold fell below the base's in every attempt" >&2
  exit 1
fi

for file in bolgatanga.odb bolgatanga.def bolgatanga.v swaps.txt timing.spef \
    timing_SS.tsv timing_TT.tsv timing_FF.tsv timing_SS_paths.rpt; do
  cp "$accepted/$file" "$round/$file"
done
klayout -zz -r "$flow_dir/gds.py" -rd def_file="$round/bolgatanga.def" -rd gds_file="$round/bolgatanga.gds" \
  > "$round/gds.log" 2>&1 || { tail -20 "$round/gds.log"; exit 1; }

{
  echo "hold guard $guard ps, $cells cells swapped"
  "$eco_dir/summary.sh" "$round"
} > "$round/summary.txt"
cat "$round/summary.txt"
