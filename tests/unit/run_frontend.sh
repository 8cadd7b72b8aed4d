#!/bin/bash
# ----------------------------------------------------------------------------
# run_frontend.sh  Front-end unit benches under Verilator
# ----------------------------------------------------------------------------
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
out="$root/build/rtl_front/unit"
mkdir -p "$out"

common=(
  "$root/rtl/mqd_pkg.sv"
  "$root/rtl/mqd_clock_gate.sv"
  "$root/rtl/mqd_sync2.sv"
  "$root/rtl/mqd_sram_256x64.sv"
  "$root/rtl/models/fakeram_256x64.sv"
  "$root/tests/models/ICGx1_ASAP7_75t_L.sv"
)

# Build one bench
build() {
  local bench=$1
  shift
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$bench" -Mdir "$out/$bench" -o "$bench" \
    "${common[@]}" "$@" "$root/tests/unit/$bench.sv" > "$out/$bench.build.log" 2>&1
}

# Run one bench, which must end with TEST PASS
run() {
  local bench=$1
  shift
  local log="$out/$bench.$(echo "$*" | tr ' +=' '_..').log"
  "$out/$bench/$bench" "$@" > "$log" 2>&1 || true
  if tail -n 5 "$log" | grep -q "^TEST PASS"; then
    echo "PASS $bench $*  $(grep -h '^[a-z]*:' "$log" | tail -n 1)"
  else
    echo "FAIL $bench $*  (see $log)"
    failed=1
  fi
}

failed=0

build mqd_parser_tb "$root/rtl/mqd_ingress.sv" "$root/rtl/mqd_parser.sv"
for seed in 1 2 3 4; do
  run mqd_parser_tb +seed=$seed
done

build mqd_seq_tracker_tb "$root/rtl/mqd_seq_tracker.sv"
for seed in 1 2 3; do
  run mqd_seq_tracker_tb +seed=$seed
done

build mqd_ahb_cdc_tb "$root/rtl/mqd_reset_sync.sv" "$root/rtl/mqd_ahb_slave.sv" "$root/rtl/mqd_ahb_cdc.sv"
for seed in 1 2 3; do
  run mqd_ahb_cdc_tb +seed=$seed
done

exit $failed
