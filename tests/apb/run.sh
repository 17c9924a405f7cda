#!/bin/sh
# builds and runs the APB bridge's unit testbench: ./run.sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/apb_rtl
mkdir -p "$out"
verilator --binary --timing --build-jobs 2 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_apb_bridge -Mdir "$out" -o tb_apb_bridge \
  "$root/rtl/rfh_apb_bridge.sv" "$root/rtl/rfh_reset_sync.sv" "$root/rtl/rfh_sync.sv" \
  "$root/tests/apb/tb_apb_bridge.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/tb_apb_bridge" +verilator+seed+${SEED:-1} | tee "$out/run.log"
grep -q "^PASS tb_apb_bridge" "$out/run.log"

# again with clk_fab at 3.1 ns, so that the handshake and not the clock ratio keeps old results out
"$out/tb_apb_bridge" +verilator+seed+${SEED:-1} +fab_period=3100 | tee "$out/run_slow.log"
grep -q "^PASS tb_apb_bridge" "$out/run_slow.log"
