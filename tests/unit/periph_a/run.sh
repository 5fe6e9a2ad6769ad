#!/bin/sh
# Unit benches of the clock, reset, track FIFO and rewrite port RTL
# Usage: tests/unit/periph_a/run.sh [build folder], from the repository root
root=$(pwd)
build=${1:-build/periph_a/unit}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
options="--binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps -j 4"
status=0

bench() {
  top=$1
  shift
  mkdir -p "$build/$top"
  rm -f "$build/$top/run.log"
  if verilator $options --Mdir "$build/$top" --top-module "$top" "$root/tests/unit/periph_a/$top.sv" "$@" \
    > "$build/$top/build.log" 2>&1; then
    "$build/$top/V$top" > "$build/$top/run.log" 2>&1
  else
    echo "FAIL $top: build, see $build/$top/build.log" > "$build/$top/run.log"
  fi
  grep -E "^(PASS|FAIL)" "$build/$top/run.log"
  grep -q "^PASS" "$build/$top/run.log" || status=1
}

bench track_fifo_tb rtl/sync_cell.sv rtl/reset_sync.sv rtl/track_fifo.sv \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"
bench rewrite_port_tb rtl/sync_cell.sv rtl/reset_sync.sv rtl/clock_mux.sv rtl/clock_reset.sv \
  rtl/rewrite_port.sv "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"
bench clock_reset_tb rtl/sync_cell.sv rtl/reset_sync.sv rtl/clock_mux.sv rtl/clock_gate.sv \
  rtl/clock_reset.sv "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"

# The whole core, with every unit and the SRAM models
core_files=$(ls rtl/*.sv | grep -v "rtl/prehnite.sv")
bench core_smoke_tb +define+FUNCTIONAL $core_files "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

exit $status
