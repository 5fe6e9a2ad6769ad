#!/bin/sh
# Builds and runs the bank_array unit test with Verilator; the build folder is the first argument.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/bank/bank_array_dev}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
cd "$build"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
  +define+FUNCTIONAL --top-module tb_bank_array -o tb_bank_array \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/rtl/bank_ram.sv" "$root/rtl/bank_array.sv" "$here/tb_bank_array.sv" > build.log 2>&1 \
  || { tail -30 build.log; exit 1; }
./obj_dir/tb_bank_array | tee run.log
grep -q '^PASS' run.log
