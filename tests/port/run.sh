#!/bin/sh
# builds and runs one unit testbench of the port partition: ./run.sh NAME (tb_NAME.sv)
set -e
name=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/port_rtl/sim_$name
mkdir -p "$out"
verilator --binary --timing --build-jobs 2 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module tb_$name -Mdir "$out" -o tb_$name \
  "$root/rtl/rfh_pkg.sv" "$root"/rtl/rfh_port*.sv "$root/rtl/rfh_clock_gate.sv" "$root/rtl/rfh_clock_mux.sv" \
  "$root/rtl/rfh_reset_sync.sv" "$root/rtl/rfh_sync.sv" \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$root/tests/port/tile_model.sv" "$root/tests/port/tb_$name.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/tb_$name" +verilator+seed+${SEED:-1} | tee "$out/run.log"
grep -q "^PASS tb_$name" "$out/run.log"
