#!/usr/bin/env python3
# Clock derate on the unshared clock paths
#
# Reads an OpenSTA setup report (full paths, as sign-off writes them) and
# gives, for each path, the launch and capture clock latencies, the credit
# for the shared clock path, and what the 5% derate costs on the part of the
# two clock paths that is not shared: the late launch latency over its
# nominal value, plus the capture latency's shortfall under its nominal
# value, less the reconvergence credit.
import re
import sys

LATE = 1.05
EARLY = 0.95


def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        yield block


def clock_pin(name):
    return re.search(r"/(CLK|clk|rclk|wclk)$", name) is not None


def parse(block, period):
    start = block.split("\n")[0].split()[0]
    endpoint = re.search(r"Endpoint: (\S+)", block)
    if endpoint is None:
        raise ValueError(f"path from {start}: no endpoint")
    end = endpoint.group(1)
    launch = None
    capture = None
    credit = 0.0
    capturing = False
    for line in block.split("\n"):
        if "clock reconvergence pessimism" in line:
            credit = float(line.split()[0])
        if "(rise edge)" in line and launch is not None:
            capturing = True
        row = re.match(r"\s+(?:\S+\s+){0,3}(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]?\s*(\S+)", line)
        if not row or not clock_pin(row.group(3)):
            continue
        time = float(row.group(2))
        if not capturing and launch is None:
            launch = time
        elif capturing:
            capture = time - period
    slack = re.search(r"(-?\d+\.\d+)\s+slack", block)
    if launch is None or capture is None or slack is None:
        raise ValueError(f"path from {start} to {end}: clock pins or slack not found")
    cost = launch * (1 - 1 / LATE) + capture * (1 / EARLY - 1) - credit
    return start, end, launch, capture, credit, cost, float(slack.group(1))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: derate_report.py SETUP_REPORT PERIOD_NS")
    period = float(sys.argv[2])
    with open(sys.argv[1]) as report:
        text = report.read()
    count = 0
    for block in paths(text):
        try:
            start, end, launch, capture, credit, cost, slack = parse(block, period)
        except ValueError as error:
            sys.exit(f"derate_report.py: {error}")
        count += 1
        print(f"{start} -> {end}: launch clock {launch * 1000:.0f} ps, capture clock {capture * 1000:.0f} ps, "
              f"shared credit {credit * 1000:.1f} ps, derate on the unshared clock {cost * 1000:.1f} ps, "
              f"slack {slack * 1000:.1f} ps")
    if count == 0:
        sys.exit("derate_report.py: no path in the report")


if __name__ == "__main__":
    main()
