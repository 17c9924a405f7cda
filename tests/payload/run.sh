#!/bin/sh
# builds and runs the payload side testbench in Verilator
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${RTL:-$root/rtl}
out=${OUT:-$root/build/payload_rtl/sim}
mkdir -p "$out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module tb_payload_side -Mdir "$out" \
  "$rtl/rfh_pkg.sv" "$rtl/rfh_clock_gate.sv" "$rtl/rfh_sram_256x128.sv" \
  "$rtl"/rfh_pay_*.sv "$rtl"/rfh_axi_*.sv "$rtl/rfh_spine.sv" "$rtl/rfh_grant.sv" \
  "$rtl/rfh_payload_side.sv" \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" \
  -v "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$here/tb_payload_side.sv" > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }
"$out/Vtb_payload_side" "$@" | tee "$out/run.log"
grep -q "^[1-9][0-9]* passed, 0 failed$" "$out/run.log"
