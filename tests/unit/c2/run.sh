#!/usr/bin/env bash
# C2 audit unit test: run.sh [LANES] [SEED...], twelve sets per seed
set -euo pipefail

lanes=${1:-8}
shift || true
seeds=${*:-1 2 3}

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${C2_BUILD:-$root/build/c2}/lanes$lanes
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sets=12
mkdir -p "$build"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --assert -j 4 \
  --timescale 1ns/1ps -GLANES="$lanes" --top-module tb_c2_audit -Mdir "$build/obj" \
  "$here/lint.vlt" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$root/rtl/gf_mul.sv" "$root/rtl/ribm_solver.sv" "$root/rtl/clock_gate.sv" \
  "$root/rtl/c2_syndrome_lane.sv" "$root/rtl/c2_root_search.sv" \
  "$root/rtl/c2_column_group.sv" "$root/rtl/c2_counter.sv" "$root/rtl/c2_reader.sv" \
  "$root/rtl/c2_audit.sv" "$here/tb_c2_audit.sv" > "$build/build.log"

passed=0
failed=0
for seed in $seeds; do
  data=$build/seed$seed
  python3 "$here/c2_model.py" --seed "$seed" --sets $sets --reset-set $(( sets - 2 )) \
    --out "$data" > "$data.model.log"
  "$build/obj/Vtb_c2_audit" +data="$data" +verilator+seed+"$seed" > "$data.log" 2>&1 || true
  if grep -q '^PASS$' "$data.log"; then
    passed=$(( passed + 1 ))
  else
    failed=$(( failed + 1 ))
  fi
  echo "LANES=$lanes seed $seed: $(grep -E '^(PASS|FAIL)' "$data.log" || echo FAIL) \
$(grep -o 'c2_audit_cycles_full_set [0-9]*' "$data.log" || true)"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
