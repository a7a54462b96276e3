#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("run", type=Path, help="output folder of a sign-off run")
parser.add_argument("--instance", default="u_phy")
parser.add_argument("--mode", default="func")
parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
arguments = parser.parse_args()

pins = [f"{arguments.instance}/tx_data[{bit}]" for bit in range(128)] + [f"{arguments.instance}/tx_valid"]
failures = []

# ENDPOINT SLACK
# The timing session lists every endpoint with its slack: slack, side, role, port flag, slack in ns, pin, startpoint.
for corner in arguments.corners:
    path = arguments.run / "timing" / arguments.mode / corner / "sta.tsv"
    if not path.is_file():
        failures.append(f"{path} is missing")
        continue
    slack = {"max": {}, "min": {}}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] != "slack":
            continue
        if len(fields) < 6 or fields[1] not in slack:
            failures.append(f"{path} line {number} cannot be read: {line[:100]}")
            continue
        pin = fields[5].replace("\\", "")
        if pin not in pins:
            continue
        if not re.fullmatch(r"-?\d+(\.\d+)?", fields[4]):
            failures.append(f"{path} line {number} has no finite slack for {pin}: {fields[4]}")
            continue
        slack[fields[1]][pin] = min(float(fields[4]), slack[fields[1]].get(pin, float("inf")))
    if not ended:
        failures.append(f"{path} is cut off")
        continue
    for side, word in (("max", "setup"), ("min", "hold")):
        missing = [pin for pin in pins if pin not in slack[side]]
        if missing:
            failures.append(f"{corner} {word}: {len(missing)} of {len(pins)} PHY input pins are not timed ({', '.join(missing[:3])})")
            continue
        pin = min(pins, key=lambda name: slack[side][name])
        worst = slack[side][pin]
        negative = sum(1 for name in pins if slack[side][name] < 0)
        print(f"{arguments.mode} {corner} {word}: worst {worst * 1e3:.1f} ps at {pin}, {negative} of {len(pins)} pins negative")
        if negative:
            failures.append(f"{corner} {word} slack {worst * 1e3:.1f} ps at {pin}")

if failures:
    for failure in failures:
        print(f"  {failure}")
    print(f"PHY SLACK FAIL: {len(failures)} findings")
    sys.exit(1)
print(f"PHY SLACK PASS: setup and hold met at every tx_data and tx_valid pin at {' and '.join(arguments.corners)}")
