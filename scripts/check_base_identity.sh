#!/bin/bash
# The rebuilt base against the release 1.2 hand-off: layout, netlist and small views by checksum,
# SPEF views below their header
#
#   scripts/check_base_identity.sh MANIFEST SPEF_BODIES FINAL_DIR VIEWS_DIR
set -uo pipefail

if [ $# -ne 4 ]; then
  echo "usage: $0 MANIFEST SPEF_BODIES FINAL_DIR VIEWS_DIR" >&2
  exit 2
fi
manifest=$1
bodies=$2
final=$3
views=$4
failed=0

# recorded checksum of one manifest entry
recorded() {
  awk -v name="$2" '$1 == name { print $3; found = 1 } END { if (!found) exit 1 }' "$1"
}

compare() {
  local name=$1 file=$2 expected actual
  if ! expected=$(recorded "$manifest" "$name"); then
    echo "check-base-identity: $name is not in $manifest"
    failed=1
    return
  fi
  if [ ! -s "$file" ]; then
    echo "check-base-identity: $file is missing"
    failed=1
    return
  fi
  actual=$(sha256sum "$file" | cut -d' ' -f1)
  if [ "$actual" = "$expected" ]; then
    echo "check-base-identity: $name equal ($actual)"
  else
    echo "check-base-identity: $name differs ($actual, recorded $expected)"
    failed=1
  fi
}

for name in bolgatanga.odb bolgatanga.def bolgatanga.gds bolgatanga.v; do
  compare "layout/$name" "$final/$name"
done
for name in .lef _SS.lib _TT.lib _FF.lib _func.sdc _shift.sdc; do
  compare "views/bolgatanga$name" "$views/bolgatanga$name"
done
for corner in SS TT FF; do
  name=views/bolgatanga_$corner.spef
  file=$views/bolgatanga_$corner.spef
  expected=$(awk -v name="$name" '$1 == name { print $2 }' "$bodies")
  if [ -z "$expected" ] || [ ! -s "$file" ]; then
    echo "check-base-identity: no recorded body or no file for $name"
    failed=1
    continue
  fi
  actual=$(awk 'found {print} /^\*L_UNIT/ {found=1}' "$file" | sha256sum | cut -d' ' -f1)
  if [ "$actual" = "$expected" ]; then
    echo "check-base-identity: $name equal below its header ($actual)"
  else
    echo "check-base-identity: $name differs below its header ($actual, recorded $expected)"
    failed=1
  fi
done

if [ $failed -eq 0 ]; then
  echo "check-base-identity: PASS, the base is release 1.2's"
else
  echo "check-base-identity: FAIL"
fi
exit $failed
