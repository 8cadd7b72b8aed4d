#!/bin/bash
# ----------------------------------------------------------------------------
# run_quote_store.sh  Build and run the quote store testbench
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/rtl_core/quote_store
rtl=$root/rtl

mkdir -p "$build"

# The bench writes the bank models' storage to inject errors, which
# Verilator reports as a second driver.
verilator --binary --timing --assert \
  --top-module quote_store_tb \
  --build-jobs 3 --threads 1 \
  -Wno-MULTIDRIVEN -Wno-fatal \
  -Mdir "$build" -o quote_store_tb \
  "$rtl/mqd_pkg.sv" \
  "$root/tests/models/ICGx1_ASAP7_75t_L.sv" \
  "$rtl/mqd_clock_gate.sv" \
  "$rtl/models/fakeram_256x128.sv" \
  "$rtl/mqd_sram_256x128.sv" \
  "$rtl/mqd_secded_encode.sv" \
  "$rtl/mqd_secded_decode.sv" \
  "$rtl/mqd_scale.sv" \
  "$rtl/mqd_quote_store.sv" \
  "$rtl/mqd_apply.sv" \
  "$root/tests/unit/quote_store_tb.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

"$build/quote_store_tb" | tee "$build/run.log"

grep -q "^0 passed\|[1-9][0-9]* failed$" "$build/run.log" && exit 1
grep -q " passed, 0 failed$" "$build/run.log"
