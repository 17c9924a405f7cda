#!/bin/sh
# exhaustive check of the pixel fifo pointer code, every depth from 8 to 16
#   ./run.sh           checks rtl/rfh_port_pointer.sv and must pass
#   ./run.sh broken    checks a copy whose wrap inverts the wrong bit and must fail
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/port_rtl/pointer_code
mkdir -p "$out"
source=$root/rtl/rfh_port_pointer.sv
if [ "$1" = "broken" ]; then
  sed 's/~code\[DEPTH-1\]}/~code[DEPTH-2]}/' "$source" > "$out/rfh_port_pointer_broken.sv"
  cmp -s "$source" "$out/rfh_port_pointer_broken.sv" && { echo "the mutation did not apply"; exit 1; }
  source=$out/rfh_port_pointer_broken.sv
fi
verilator --binary --timing -Wno-fatal -Wno-lint --top-module tb_pointer_code -Mdir "$out/obj" -o tb \
  "$source" "$root/tests/pointer_code/tb_pointer_code.sv" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
"$out/obj/tb" > "$out/run.log"
grep -E "^(PASS|FAIL) tb_pointer_code" "$out/run.log" || true
if [ "$1" = "broken" ]; then
  if grep -q "^PASS" "$out/run.log"; then echo "the broken code was not caught"; exit 1; fi
  echo "broken code caught, as it must be"
else
  grep -q "^PASS tb_pointer_code" "$out/run.log"
fi
