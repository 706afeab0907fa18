#!/bin/bash
# Deliberate test fault: the recorded release 1.2 checksum of the base's netlist is changed, as if
# the rebuilt base were another database.
set -euo pipefail
sed -i 's|^\(layout/bolgatanga.v  *[0-9]*  *\)[0-9a-f]*$|\10000000000000000000000000000000000000000000000000000000000000000|' \
  runs/r11_handoff_980.txt
grep -q '^layout/bolgatanga.v .* 0000000000000000' runs/r11_handoff_980.txt
