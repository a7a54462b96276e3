#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("run", type=Path, help="output folder of a sign-off run")
arguments = parser.parse_args()

LATENCY_MAX = 16
RATE_MIN = 374.9


def fail(text):
    print(f"BENCH FIGURES FAIL: {text}")
    sys.exit(1)


path = arguments.run / "report.json"
if not path.is_file():
    fail(f"{path} is missing")
try:
    report = json.loads(path.read_text())
    figures = report["figures"]
    checks = report["checks"]
except (ValueError, KeyError, TypeError) as error:
    fail(f"{path} cannot be read ({error})")

# FIGURES
names = ["bench_latency_cycles", "bench_min_latency_cycles", "bench_max_latency_cycles", "bench_mevents_per_s"]
missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
if missing:
    bench = checks.get("bench", {}).get("status", "not run")
    fail(f"{path} has no {', '.join(missing)} (bench check: {bench})")
latency = figures["bench_latency_cycles"]
rate = figures["bench_mevents_per_s"]
print(f"latency {latency:g} cycles from capture to the PHY pins (runs give {figures['bench_min_latency_cycles']:g} "
      f"to {figures['bench_max_latency_cycles']:g}), throughput {rate:g} M events/s")

# JUDGEMENT
# The goals check of the run judges both bounds. Only when it did not run are they judged here.
constant = figures["bench_min_latency_cycles"] == figures["bench_max_latency_cycles"] == latency
if not constant:
    fail("the latency differs between runs")
goals = checks.get("goals")
judged = goals and {item.get("name") for item in goals.get("items", [])} >= {"bench_latency_cycles", "bench_mevents_per_s"}
if judged:
    print(f"BENCH FIGURES PASS: printed, latency constant; the goals check judged the bounds: {goals.get('status')}")
    sys.exit(0)
missed = []
if latency > LATENCY_MAX:
    missed.append(f"latency {latency:g} cycles above {LATENCY_MAX}")
if rate < RATE_MIN:
    missed.append(f"throughput {rate:g} M events/s below {RATE_MIN}")
if missed:
    fail("; ".join(missed))
print(f"BENCH FIGURES PASS: latency {latency:g} cycles (at most {LATENCY_MAX}, constant), "
      f"{rate:g} M events/s (at least {RATE_MIN}); the run had no goals check")
