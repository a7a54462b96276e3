#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("run", type=Path, help="output folder of a sign-off run")
parser.add_argument("--instance", default="u_phy")
parser.add_argument("--supply", type=float, default=0.63, help="supply at the SS corner in volts")
parser.add_argument("--limit-pct", type=float, default=2.0)
arguments = parser.parse_args()


def fail(text):
    print(f"PHY IR FAIL: {text}")
    sys.exit(1)


def phy_rows(net):
    path = arguments.run / "ir" / f"{net}.voltage.csv"
    if not path.is_file():
        fail(f"{path} is missing")
    with open(path) as stream:
        reader = csv.DictReader(stream)
        needed = {"Instance", "Layer", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{path} has no columns {', '.join(sorted(needed))}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if row["Instance"].replace("\\", "") != arguments.instance:
                continue
            try:
                rows.append((float(row["Voltage"]), row["Layer"], float(row["X location"]), float(row["Y location"])))
            except (TypeError, ValueError):
                fail(f"{path} line {number} cannot be read: {row}")
    if not rows:
        fail(f"{path} has no voltage for {arguments.instance}")
    return rows


# VDD DROP AND VSS RISE
limit_v = arguments.supply * arguments.limit_pct / 100
results = []
for net, worst in (("VDD", min), ("VSS", max)):
    voltage, layer, x, y = worst(phy_rows(net))
    shift = arguments.supply - voltage if net == "VDD" else voltage
    word = "drop" if net == "VDD" else "rise"
    print(f"{net} {word} at {arguments.instance}: {shift * 1e3:.2f} mV, {100 * shift / arguments.supply:.2f}% of "
          f"{arguments.supply} V, at {layer} ({x:g}, {y:g})")
    if layer != "M7":
        print(f"note: the voltage file gives {arguments.instance} one value on {net}, reported on {layer}, "
              f"so its M7 pin shapes are not told apart")
    results.append((net, word, shift))

missed = [f"{net} {word} {shift * 1e3:.2f} mV" for net, word, shift in results if shift > limit_v]
if missed:
    fail(f"{', '.join(missed)}, above {arguments.limit_pct}% ({limit_v * 1e3:.1f} mV)")
print(f"PHY IR PASS: within {arguments.limit_pct}% of the supply ({limit_v * 1e3:.1f} mV) on both nets")
