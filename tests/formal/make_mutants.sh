#!/bin/sh
# Control mutants 96 and 104 of the memory wrappers, made from the RTL in rtl/
set -e

out=${1:?usage: make_mutants.sh OUTPUT_FOLDER}
rtl=$(dirname "$0")/../../rtl
mkdir -p "$out"

# mutant96: we_q stuck at 0 in the logic of read_q (256x64 wrapper)
sed -e 's/^module sram_256x64 (/module sram_256x64_mutant96 (/' \
    -e "s/read_q <= ce_q & ~we_q;/read_q <= ce_q \& ~1'b0;/" \
    "$rtl/sram_256x64.sv" > "$out/sram_256x64_mutant96.sv"

# mutant104: ce_q of the thumbnail store's wrapper loads ce during reset too
sed -e 's/^module sram_2048x39 (/module sram_2048x39_mutant104 (/' \
    -e 's/ce_q <= 1'"'"'b0;/ce_q <= ce;/' \
    "$rtl/sram_2048x39.sv" > "$out/sram_2048x39_mutant104.sv"

# Each copy must differ from its wrapper in the module name and the one mutated line, so a
# change of the RTL that the patterns no longer match stops the check here.
for pair in sram_256x64:mutant96 sram_2048x39:mutant104; do
  name=${pair%:*}
  copy="$out/${name}_${pair#*:}.sv"
  changed=$(diff "$rtl/$name.sv" "$copy" | grep -c '^>' || true)
  if [ "$changed" -ne 2 ]; then
    echo "make_mutants: $copy differs from $name.sv in $changed lines, expected 2" >&2
    exit 1
  fi
  diff "$rtl/$name.sv" "$copy" | grep '^>' | sed "s|^> *|$(basename "$copy"): |"
done
