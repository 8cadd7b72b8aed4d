#!/bin/bash
# ----------------------------------------------------------------------------
# run_out_buffer.sh  Output buffer unit bench at both lane counts
# ----------------------------------------------------------------------------
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
out="${OUT_BUFFER_BUILD:-$root/build/rtl_core/out_buffer}"
mkdir -p "$out"

failed=0

for lanes in 2 3; do
  bench="mqd_out_buffer_tb_$lanes"
  verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style \
    --top-module mqd_out_buffer_tb -GLANES=$lanes -Mdir "$out/$bench" -o "$bench" \
    "$root/rtl/mqd_pkg.sv" \
    "$root/tests/models/ICGx1_ASAP7_75t_L.sv" \
    "$root/rtl/mqd_clock_gate.sv" \
    "$root/rtl/models/fakeram7_64x256.sv" \
    "$root/rtl/mqd_sram_64x256.sv" \
    "$root/rtl/mqd_out_buffer.sv" \
    "$root/tests/unit/mqd_out_buffer_tb.sv" > "$out/$bench.build.log" 2>&1 \
    || { tail -n 40 "$out/$bench.build.log"; exit 1; }

  for seed in 1 2; do
    log="$out/$bench.seed_$seed.log"
    "$out/$bench/$bench" +seed=$seed > "$log" 2>&1 || true
    if tail -n 5 "$log" | grep -q "^TEST PASS"; then
      echo "PASS mqd_out_buffer_tb LANES=$lanes +seed=$seed  $(grep -h '^out_buffer:' "$log" | tail -n 1)"
    else
      echo "FAIL mqd_out_buffer_tb LANES=$lanes +seed=$seed  (see $log)"
      grep -h "^ERROR" "$log" | head -n 3
      failed=1
    fi
  done
done

exit $failed
