#!/bin/bash
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_ROOT:-$root/rtl}
build=${BUILD_DIR:-$root/build}/regtime
sim_limit=${SIM_LIMIT:-600}

run_lanes() {
  local lanes=$1
  local out=$build/lanes$lanes
  mkdir -p "$out"
  sed "s/localparam int LANES = 4;/localparam int LANES = $lanes;/" "$rtl/common/kelowna_pkg.sv" > "$out/kelowna_pkg.sv"
  grep -q "localparam int LANES = $lanes;" "$out/kelowna_pkg.sv" || return 1

  local files=("$out/kelowna_pkg.sv")
  for file in "$rtl"/common/*.sv "$rtl"/alc/*.sv "$rtl"/slice/*.sv "$rtl"/top/*.sv "$root"/models/*.v; do
    if [ "$(basename "$file")" != kelowna_pkg.sv ]; then
      files+=("$file")
    fi
  done

  rm -f "$out/run.log"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module regtime_tb \
    --Mdir "$out/obj" -o regtime_tb "${files[@]}" "$root/tests/regtime/regtime_tb.sv" > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; return 1; }

  # exit status, then the pass line
  local status=0
  timeout "$sim_limit" "$out/obj/regtime_tb" > "$out/run.log" 2>&1 || status=$?
  grep -E '^(ERROR|REGTIME )' "$out/run.log"
  if [ "$status" -ne 0 ]; then
    echo "REGTIME LANES=$lanes: simulation ended with status $status"
    return 1
  fi
  grep -q '^REGTIME PASS' "$out/run.log"
}

# all lane counts, any miss fails
missed=()
for lanes in "${@:-4}"; do
  run_lanes "$lanes" || missed+=("$lanes")
done
if [ ${#missed[@]} -gt 0 ]; then
  echo "REGTIME missed at LANES ${missed[*]}"
  exit 1
fi
