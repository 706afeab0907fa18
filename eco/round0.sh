#!/bin/bash
# Round 0 of the 940 ps ECO revision: the signed-off base, unchanged, timed at 940 ps
#
#   eco/round0.sh BASE_FINAL_DIR ROUND_DIR
#
# Copies the base's final database, DEF, netlist and GDS into ROUND_DIR and times the database at
# 940 ps at SS, TT and FF, one corner a session on extracted RC (eco/timing.tcl). The tables
# ROUND_DIR/timing_CORNER.tsv give the hold margins that every later round keeps, and
# ROUND_DIR/summary.txt the failing endpoints by unit. Any failing session stops the round.
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 BASE_FINAL_DIR ROUND_DIR" >&2
  exit 2
fi
base=$1
round=$2
eco_dir=$(dirname "$0")
openroad=${OPENROAD:-openroad -no_init -no_splash -exit}
period=940

rm -rf "$round"
mkdir -p "$round"
for file in bolgatanga.odb bolgatanga.def bolgatanga.v bolgatanga.gds; do
  cp "$base/$file" "$round/$file"
done

# SS extracts, then TT and FF read its SPEF side by side
ET_DB=$round/bolgatanga.odb ET_CORNER=SS ET_PERIOD=$period ET_SPEF=$round/timing.spef ET_EXTRACT=1 \
  ET_OUT=$round/timing_SS $openroad "$eco_dir/timing.tcl" > "$round/timing_SS.log" 2>&1 \
  || { tail -20 "$round/timing_SS.log"; exit 1; }
pids=()
for corner in TT FF; do
  ET_DB=$round/bolgatanga.odb ET_CORNER=$corner ET_PERIOD=$period ET_SPEF=$round/timing.spef ET_EXTRACT=0 \
    ET_OUT=$round/timing_$corner BOLGATANGA_THREADS=4 $openroad "$eco_dir/timing.tcl" \
    > "$round/timing_$corner.log" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || { tail -20 "$round"/timing_TT.log "$round"/timing_FF.log; exit 1; }
done

"$eco_dir/summary.sh" "$round" > "$round/summary.txt"
cat "$round/summary.txt"
