#!/bin/bash
# Round 0 of the 940 ps ECO revision: the signed-off base, unchanged, timed at 940 ps
#
#   eco/round0.sh BASE_FINAL_DIR ROUND_DIR
#
# Copies the base's final database, DEF, netlist and GDS into ROUND_DIR and times the database at
# 940 ps in mode func at SS, TT and FF, one corner a session with extracted RC (flow/outlook.tcl),
# into ROUND_DIR/timing_CORNER.rpt. Later rounds start from this round's database. Any failing
# session stops the round.
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 BASE_FINAL_DIR ROUND_DIR" >&2
  exit 2
fi
base=$1
round=$2
openroad=${OPENROAD:-openroad -no_init -no_splash -exit}

rm -rf "$round"
mkdir -p "$round"
for file in bolgatanga.odb bolgatanga.def bolgatanga.v bolgatanga.gds; do
  cp "$base/$file" "$round/$file"
done
for corner in SS TT FF; do
  OUTLOOK_DB=$round/bolgatanga.odb OUTLOOK_PERIOD=940 OUTLOOK_CORNER=$corner \
    OUTLOOK_REPORT=$round/timing_$corner.rpt $openroad "$(dirname "$0")/../flow/outlook.tcl" \
    > "$round/timing_$corner.log" 2>&1 || { tail -20 "$round/timing_$corner.log"; exit 1; }
  cat "$round/timing_$corner.rpt"
done
