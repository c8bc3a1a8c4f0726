#!/usr/bin/env bash
# Builds one unit bench with Verilator and runs it: run.sh NAME FOLDER
set -euo pipefail
name=$1
folder=$2
cd "$(dirname "$0")/../.."
mkdir -p "$folder"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

verilator --binary --timing -j 4 --timescale 1ns/10ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --Mdir "$folder/obj" --top-module "$name" -o "$name" \
  tests/unit/models/kit_cells.sv "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  $rtl "tests/unit/$name.sv" > "$folder/build.log" 2>&1 || { tail -30 "$folder/build.log"; exit 1; }

"$folder/obj/$name" > "$folder/run.log" 2>&1 || { tail -20 "$folder/run.log"; exit 1; }
grep -E "BENCH (PASS|FAIL)" "$folder/run.log" | tail -1
grep -q "^BENCH PASS" "$folder/run.log" && ! grep -q "BENCH FAIL" "$folder/run.log"
