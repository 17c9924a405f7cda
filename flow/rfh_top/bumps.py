#!/usr/bin/env python3
import argparse
import re

PITCH = 50.0
PAD = 16.0
FEEDS = (-8.0, -4.0, 0.0, 4.0, 8.0)

parser = argparse.ArgumentParser(description="Supply bump sites of the top, from the M9 straps of a placed DEF: VDD "
                                 "on every fifth VDD strap and every 50 um along it, VSS 25 um east and north of each. "
                                 "A bump is a 16 um pad that feeds the strap under it at five points 4 um apart.")
parser.add_argument("def_file")
parser.add_argument("--vsrc", metavar="NET", help="write the source file of one net instead")
parser.add_argument("--volts", type=float, default=0.7)
arguments = parser.parse_args()

straps = {"VDD": [], "VSS": []}
net = None
units = 1000.0
with open(arguments.def_file) as stream:
    special = False
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("SPECIALNETS"):
            special = True
        elif line.startswith("END SPECIALNETS"):
            break
        if not special:
            continue
        named = re.match(r"\s*- (\S+)", line)
        if named:
            net = named.group(1)
        stripe = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if stripe and net in straps:
            x0, y0, x1, y1 = (int(value) / units for value in stripe.groups()[1:])
            if x0 == x1:
                straps[net].append((x0, min(y0, y1), max(y0, y1)))

if not straps["VDD"] or not straps["VSS"]:
    raise SystemExit(f"bumps: no M9 straps of VDD and VSS in {arguments.def_file}")

vdd_x = sorted({x for x, _, _ in straps["VDD"]})
vss_x = sorted({x for x, _, _ in straps["VSS"]})
low = max(y0 for _, y0, _ in straps["VDD"] + straps["VSS"]) + PAD / 2 + 1.0
high = min(y1 for _, _, y1 in straps["VDD"] + straps["VSS"]) - PAD / 2 - 1.0
first = next(x for x in vdd_x if x >= PAD)


def on_strap(x, columns):
    return any(abs(x - column) < 0.01 for column in columns)


bumps = {"VDD": [], "VSS": []}
x = first
while x <= vdd_x[-1] + 0.01:
    y = low
    while y <= high:
        if on_strap(x, vdd_x):
            bumps["VDD"].append((x, y))
        if on_strap(x + PITCH / 2, vss_x) and y + PITCH / 2 <= high:
            bumps["VSS"].append((x + PITCH / 2, y + PITCH / 2))
        y += PITCH
    x += PITCH

if arguments.vsrc:
    for bx, by in bumps[arguments.vsrc]:
        for offset in FEEDS:
            print(f"{bx:.3f}, {by + offset:.3f}, 1.0, {arguments.volts if arguments.vsrc == 'VDD' else 0.0}")
else:
    print(f"# {len(bumps['VDD'])} VDD and {len(bumps['VSS'])} VSS bumps, written by flow/rfh_top/bumps.py from the placed grid")
    for name in ("VDD", "VSS"):
        points = [f'["M9", {bx:.2f}, {by + offset:.2f}]' for bx, by in bumps[name] for offset in FEEDS]
        print(f"sources.{name} = [")
        for start in range(0, len(points), 5):
            print("  " + ", ".join(points[start:start + 5]) + ",")
        print("]")
