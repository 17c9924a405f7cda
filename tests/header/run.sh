#!/bin/sh
# header side testbench; the build goes to build/header_rtl/sim. Without arguments it runs the default set, which
# includes generation_wrap_fill, and the named cases after it, and fails unless every check of every run passed.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/header_rtl/${SIM_DIR:-sim}
mkdir -p "$out"
cd "$out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
  --timescale 1ns/1ps --top-module tb_header_side -o tb_header_side \
  "$root/rtl/rfh_pkg.sv" \
  "$root/rtl/rfh_sync.sv" "$root/rtl/rfh_reset_sync.sv" "$root/rtl/rfh_clock_gate.sv" \
  "$root/rtl/rfh_sram_256x64.sv" "$root/rtl/rfh_sram_64x28.sv" \
  "$root"/rtl/rfh_hdr_*.sv "$root/rtl/rfh_watermarks.sv" "$root/rtl/rfh_frame_table.sv" \
  "$root/rtl/rfh_apb_bridge.sv" "$root/rtl/rfh_registers.sv" "$root/rtl/rfh_header_side.sv" \
  "$root/sim/fakeram7_64x28.sv" \
  "$root/sim/fakeram_256x64.sv" \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$root/tests/header/tb_header_side.sv" > build.log 2>&1 || { tail -40 build.log; exit 1; }

if [ $# -ne 0 ]; then
  ./obj_dir/tb_header_side "$@" | tee run.log
  grep -q "^[1-9][0-9]* passed, 0 failed$" run.log
  exit 0
fi

status=0
for case in default walking_port parked_miss rate_new_lines rate_column rate_blocks_2x2 rate_blocks_4x4 \
    rate_two_planes rate_ports_2 rate_ports_4 rate_ports_8 rate_one_bank drain_turn; do
  if [ "$case" = default ]; then
    ./obj_dir/tb_header_side > "run_$case.log" 2>&1 || true
  else
    ./obj_dir/tb_header_side "+case=$case" > "run_$case.log" 2>&1 || true
  fi
  if grep -q "^[1-9][0-9]* passed, 0 failed$" "run_$case.log"; then
    echo "PASS $case: $(grep -E '^[0-9]+ passed' "run_$case.log")"
  else
    echo "FAIL $case: $(grep -E '^[0-9]+ passed|^FAIL' "run_$case.log" | head -3 | tr '\n' ' ')"
    status=1
  fi
done
exit $status
