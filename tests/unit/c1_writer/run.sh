#!/bin/sh
# Builds and runs the c1_writer unit test with Verilator; the build folder is the first argument.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/bank/c1_writer}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
cd "$build"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
  +define+FUNCTIONAL --top-module tb_c1_writer -o tb_c1_writer \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/rtl/bank_ram.sv" "$root/rtl/bank_array.sv" "$root/rtl/c1_writer.sv" "$here/tb_c1_writer.sv" > build.log 2>&1 \
  || { tail -30 build.log; exit 1; }
./obj_dir/tb_c1_writer | tee run.log
grep -q '^PASS' run.log
