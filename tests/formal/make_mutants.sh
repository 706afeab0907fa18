#!/bin/sh
# Control mutants 97 and 105 of the memory wrappers (96 and 104 in release 1.2), made from rtl/
set -e

out=${1:?usage: make_mutants.sh OUTPUT_FOLDER}
rtl=$(dirname "$0")/../../rtl
mkdir -p "$out"

# mutant97: we_q stuck at 0 in the logic of read_q (256x64 wrapper)
sed -e 's/^module sram_256x64 (/module sram_256x64_mutant97 (/' \
    -e "s/read_q <= ce_q & ~we_q;/read_q <= ce_q \& ~1'b0;/" \
    "$rtl/sram_256x64.sv" > "$out/sram_256x64_mutant97.sv"

# mutant105: ce_q of the thumbnail store's wrapper loads ce during reset too
sed -e 's/^module sram_2048x39 (/module sram_2048x39_mutant105 (/' \
    -e 's/ce_q <= 1'"'"'b0;/ce_q <= ce;/' \
    "$rtl/sram_2048x39.sv" > "$out/sram_2048x39_mutant105.sv"

# Each copy must differ from its wrapper in the module name and the one mutated line, so a
# change of the RTL that the patterns no longer match stops the check here.
for pair in sram_256x64:mutant97 sram_2048x39:mutant105; do
  name=${pair%:*}
  copy="$out/${name}_${pair#*:}.sv"
  changed=$(diff "$rtl/$name.sv" "$copy" | grep -c '^>' || true)
  if [ "$changed" -ne 2 ]; then
    echo "make_mutants: $copy differs from $name.sv in $changed lines, expected 2" >&2
    exit 1
  fi
  diff "$rtl/$name.sv" "$copy" | grep '^>' | sed "s|^> *|$(basename "$copy"): |"
done
