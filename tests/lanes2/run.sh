#!/bin/bash
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build}/lanes2
mkdir -p "$out"

sed 's/localparam int LANES = 4;/localparam int LANES = 2;/' "$root/rtl/common/kelowna_pkg.sv" > "$out/kelowna_pkg.sv"
grep -q 'localparam int LANES = 2;' "$out/kelowna_pkg.sv"

files=("$out/kelowna_pkg.sv")
for file in "$root"/rtl/common/*.sv "$root"/rtl/alc/*.sv "$root"/rtl/slice/*.sv "$root"/rtl/top/*.sv "$root"/models/*.v; do
  if [ "$(basename "$file")" != kelowna_pkg.sv ]; then
    files+=("$file")
  fi
done

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module lanes2_tb \
  --Mdir "$out/obj" -o lanes2_tb "${files[@]}" "$root/tests/lanes2/lanes2_tb.sv" > "$out/build.log" 2>&1
"$out/obj/lanes2_tb" | tee "$out/run.log"
grep -q '^LANES2 PASS' "$out/run.log"
