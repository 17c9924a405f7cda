#!/usr/bin/env python3
# Writes a copy of a partition netlist whose chain CHAIN is broken at its flop number FLOP (from 1): that flop's
# scan input (SI) or its shift enable (SE) is tied low. The first is seen by the trace, the second only by the
# shift simulation. Usage: break_chain.py NETLIST CHAIN FLOP SI|SE > BROKEN.v, or make check-scan-flush-bad.
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../scripts/checks"))
import netlist  # noqa: E402
import scan_flush  # noqa: E402

path, chain, target, pin = sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), sys.argv[4]
text = open(path).read()
models, written = scan_flush.cell_models(os.environ.get("TMPDIR", "/tmp"))
flat = netlist.Flat(netlist.Parser(text).modules(), "rfh_port", netlist.cell_outputs(models + written))

net = flat.find(f"scan_in[{chain}]")
for count in range(target):
    stages = [stage for stage in scan_flush.next_stages(flat, net, 0) if stage[0] == "flop"]
    if len(stages) != 1:
        sys.exit(f"break_chain: chain {chain} has no flop number {count + 1}")
    name = stages[0][1]
    net = flat.find(flat.cells[name][1]["QN"])

escaped = "\\" + name + " " if re.search(r"[^\w]", name) else name + " "
start = text.index(escaped)
end = text.index(";", start)
cell = re.sub(rf"\.{pin}\([^)]*\)", f".{pin}(1'b0)", text[start:end])
sys.stdout.write(text[:start] + cell + text[end:])
