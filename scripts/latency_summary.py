#!/usr/bin/env python3
"""Latency and rate-switch figures from the rate-switch test's log and the bench's logs."""

import argparse
import re
import sys
from pathlib import Path

LATENCY_LIMIT = 5
SHORTEST_PULSE_NS = 0.417

SWITCH_LINES = [
    ("switch", re.compile(r"^switched to (lane_lo|lane_hi) at\s+([\d.]+) ns$")),
    ("traffic", re.compile(r"^writes (\d+), read bursts (\d+)$")),
    ("pulse", re.compile(r"^shortest lane_clk high ([\d.]+) ns, low ([\d.]+) ns$")),
    ("latency", re.compile(r"^write latency (\d+) and (\d+) lane cycles, read latency (\d+)$")),
    ("pass", re.compile(r"^TEST PASS$")),
    ("fail", re.compile(r"^TEST FAIL\s+(.*)$")),
    ("simulator", re.compile(r"^(- |(\[[\d.]+ ns\] )?%Error|Aborting)")),
]


class InputError(Exception):
    pass


def parse(path, patterns):
    found = {}
    text = Path(path).read_text()
    if not text.strip():
        raise InputError(f"{path} is empty")
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        for key, pattern in patterns:
            match = pattern.match(line)
            if match:
                found.setdefault(key, []).append(match.groups())
                break
        else:
            raise InputError(f"{path}:{number}: line not understood: {line}")
    return found


def rate_switch(path, report):
    found = parse(path, SWITCH_LINES)
    for key in ("switch", "traffic", "pulse", "latency"):
        if key not in found:
            raise InputError(f"{path}: no {key} line")
    misses = 0
    write_first, write_second, read = (int(value) for value in found["latency"][-1])
    high, low = (float(value) for value in found["pulse"][-1])
    directions = {target for target, _ in found["switch"]}
    writes, bursts = (int(value) for value in found["traffic"][-1])

    rows = [
        ("write latency, first half-burst", f"{write_first} lane cycles", write_first <= LATENCY_LIMIT),
        ("write latency, second half-burst", f"{write_second} lane cycles", write_second <= LATENCY_LIMIT),
        ("read latency, last half-burst to FIFO", f"{read} lane cycles", read <= LATENCY_LIMIT),
        ("shortest lane_clk high phase", f"{high * 1000:.0f} ps", high >= SHORTEST_PULSE_NS),
        ("shortest lane_clk low phase", f"{low * 1000:.0f} ps", low >= SHORTEST_PULSE_NS),
        ("switches seen", " and ".join(sorted(directions)), directions == {"lane_lo", "lane_hi"}),
        ("traffic through the switches", f"{writes} writes, {bursts} read bursts", writes > 0 and bursts > 0),
        ("rate-switch test", "TEST PASS" if "pass" in found and "fail" not in found else "TEST FAIL",
         "pass" in found and "fail" not in found),
    ]
    print(f"rate-switch test: {path}", file=report)
    for label, value, good in rows:
        misses += not good
        print(f"  {label:40s} {value:28s} {'pass' if good else 'MISS'}", file=report)
    for (reason,) in found.get("fail", []):
        print(f"  {reason}", file=report)
    return misses


# The bench times an idle write from its port to the DFI pins against a bound and prints no
# cycle count, so only its verdict and the number of timed transfers are taken
def bench(folder, report):
    logs = sorted(Path(folder).glob("test=*.log"))
    if not logs:
        raise InputError(f"no bench logs in {folder}")
    misses = 0
    timed = None
    print(f"bench: {folder}", file=report)
    for log in logs:
        text = log.read_text()
        lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
        if not lines:
            raise InputError(f"{log} is empty")
        passed = lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text
        misses += not passed
        match = re.search(r"idle writes timed (\d+), idle lines timed (\d+)", text)
        if match:
            timed = tuple(int(value) for value in match.groups())
        print(f"  {log.stem:28s} {'pass' if passed else 'FAIL'}", file=report)
    if timed is None:
        raise InputError(f"no bench log in {folder} reports its idle latency checks")
    print(f"  idle latency checks: {timed[0]} writes and {timed[1]} lines timed; the bench prints no latency "
          "in cycles", file=report)
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rate-switch", required=True, help="log of the rate-switch test")
    parser.add_argument("--bench", required=True, help="folder of the bench's run logs")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        if not Path(arguments.rate_switch).is_file():
            raise InputError(f"{arguments.rate_switch} is missing")
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        with open(arguments.out, "w") as report:
            misses = rate_switch(arguments.rate_switch, report)
            misses += bench(arguments.bench, report)
            print(f"targets missed: {misses}", file=report)
    except (InputError, OSError) as error:
        print(f"latency summary: {error}", file=sys.stderr)
        return 2
    print(Path(arguments.out).read_text(), end="")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
