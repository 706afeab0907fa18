#!/bin/bash
# Hand-off folder of one revision
#   flow/handoff.sh PERIOD_PS FINAL_DIR VIEWS_DIR CONFIG OUT_DIR
set -euo pipefail

if [ $# -ne 5 ]; then
  echo "usage: $0 PERIOD_PS FINAL_DIR VIEWS_DIR CONFIG OUT_DIR" >&2
  exit 2
fi
period=$1
final=$2
views=$3
config=$4
out=$5

rm -rf "$out"
mkdir -p "$out/layout" "$out/views" "$out/signoff" "$out/scripts" "$out/runs"

# layout and netlist
for name in bolgatanga.odb bolgatanga.def bolgatanga.gds bolgatanga.v; do
  cp "$final/$name" "$out/layout/"
done

# spare list, for metal-only fixes
SPARES_DB=$final/bolgatanga.odb SPARES_OUT=$out/layout/spares.txt ${OPENROAD:-openroad -no_init -no_splash -exit} \
  scripts/spare_list.tcl > "$out/spare_list.log" 2>&1 || { tail -20 "$out/spare_list.log"; exit 1; }
rm "$out/spare_list.log"
test -s "$out/layout/spares.txt"

# views
for name in .lef _SS.lib _TT.lib _FF.lib _SS.spef _TT.spef _FF.spef _func.sdc _shift.sdc; do
  cp "$views/bolgatanga$name" "$out/views/"
done

# limits and sign-off configuration
cp signoff/bolgatanga.limits.toml signoff/bolgatanga.power.toml "$config" "$out/signoff/"

# ECO scripts: the base's hold ECO stage and the rounds of the 940 ps revision
cp flow/hold_eco.sh flow/hold_endpoints.tcl flow/hold_eco.tcl flow/outlook.tcl "$out/scripts/"
mkdir -p "$out/scripts/eco"
cp -r eco/* "$out/scripts/eco/"

# runs table
cp runs/README.rst runs/eco.rst runs/signoff.csv "$out/runs/"

# manifest
commit=$(git rev-parse HEAD 2>/dev/null || echo unknown)
if [ -n "$(git status --porcelain --untracked-files=no 2>/dev/null)" ]; then
  commit="$commit, with uncommitted changes"
fi
(
  cd "$out"
  find . -type f ! -name SHA256SUMS ! -name MANIFEST.txt ! -name .files | sed 's|^\./||' | LC_ALL=C sort > .files
  xargs -d '\n' sha256sum < .files > SHA256SUMS
  {
    echo "Bolgatanga-LLE hand-off, $period ps revision"
    echo "source commit: $commit"
    echo "made: $(date -u '+%Y-%m-%d %H:%M UTC')"
    echo
    printf '%-34s %12s  %s\n' file bytes sha256
    while read -r name; do
      printf '%-34s %12s  %s\n' "$name" "$(stat -c %s "$name")" "$(awk -v name="$name" '$2 == name {print $1}' SHA256SUMS)"
    done < .files
  } > MANIFEST.txt
  rm .files
  sha256sum --quiet -c SHA256SUMS
)
echo "handoff $period: $(wc -l < "$out/SHA256SUMS") files in $out"
