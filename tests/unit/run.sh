#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit}
mkdir -p "$out"

rtl=$root/rtl
unit=$root/tests/unit
status=0

# a run named top.variant builds the same top module into its own folder
build_and_run() {
  name=$1
  top=${name%%.*}
  shift
  if ! verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-ZERODLY \
      --top-module "$top" -Mdir "$out/$name" "$@" > "$out/$name.build.log" 2>&1; then
    echo "$name: FAIL, build error in $out/$name.build.log"
    status=1
    return
  fi
  if "$out/$name/V$top" > "$out/$name.log" 2>&1; then
    echo "$name: pass"
  else
    echo "$name: FAIL"
    status=1
  fi
  grep -E "^FAIL|passed, " "$out/$name.log"
}

build_and_run apb_core_tb "$rtl/cpr_pkg.sv" "$rtl/sync_2ff.sv" "$rtl/revision_bit.sv" \
  "$rtl/revision_bits.sv" "$root/tb/cells/sg13g2_tiehi.sv" "$root/tb/cells/sg13g2_tielo.sv" "$rtl/apb_regs.sv" \
  "$rtl/clock_gate.sv" "$root/tb/cells/sg13g2_slgcp_1.sv" "$rtl/core_bridge.sv" "$unit/scan_enable_low.sv" \
  "$unit/apb_core_tb.sv"
build_and_run frame_control_tb "$rtl/cpr_pkg.sv" "$rtl/clock_gate.sv" "$root/tb/cells/sg13g2_slgcp_1.sv" \
  "$rtl/frame_control.sv" "$unit/scan_enable_low.sv" "$unit/frame_control_tb.sv"
build_and_run spectrum_readout_tb "$rtl/cpr_pkg.sv" "$rtl/clock_gate.sv" "$root/tb/cells/sg13g2_slgcp_1.sv" \
  "$rtl/crc32_word.sv" "$rtl/spectrum_readout.sv" \
  "$rtl/output_arbiter.sv" "$unit/spectrum_readout_tb.sv"
build_and_run link_tb -f "$unit/link_tb.f"

sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
top_files="$rtl/cpr_pkg.sv $(ls "$rtl"/*.sv | grep -v /cpr_pkg.sv) $(ls "$root"/tb/cells/*.sv)
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $root/tb/cpr_model.sv $unit/cpr_top_tb.sv"
build_and_run cpr_top_tb -DFUNCTIONAL -Wno-lint -Wno-style $top_files
build_and_run cpr_top_tb.lanes4 -DFUNCTIONAL -Wno-lint -Wno-style -GLANES=4 $top_files
build_and_run bin_bank_merge_tb -DFUNCTIONAL -Wno-lint -Wno-style "$rtl/cpr_pkg.sv" "$rtl/bin_bank.sv" \
  "$rtl/bin_mem.sv" "$rtl/clock_gate.sv" "$root/tb/cells/sg13g2_slgcp_1.sv" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$unit/bin_bank_merge_tb.sv"

exit $status
