#!/usr/bin/env python3
"""Worst setup paths of a sign-off timing report, one line each.

Usage: worst_paths.py REPORT [COUNT]

REPORT is a report_checks listing as sign-off writes it (timing/MODE/CORNER/
setup.rpt). Each line gives the slack, the start and end units, the number
of cells from the launch register to the endpoint, the clock arrival at the
launch and capture registers, and the path group.
"""
import re
import sys

PIN = re.compile(r"(-?[0-9]+\.[0-9]+)\s+[\^v] (\S+) \(")


def unit(name):
    return name.split("/")[0] if "/" in name else "port"


def clock_pin_time(section):
    for match in PIN.finditer(section):
        if match.group(2).endswith("/CLK"):
            return float(match.group(1)), match.end()
    return None, None


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"Startpoint: (\S+)", block).group(1)
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (\S+)", block)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack", block, re.M)
        if slack is None or "data arrival time" not in block:
            raise SystemExit("worst_paths: unreadable path from " + start)
        arrival, required = block.split("data arrival time", 1)
        launch, offset = clock_pin_time(arrival)
        stages = len(PIN.findall(arrival[offset:])) - 1 if offset else 0
        edge = re.search(r"(-?[0-9.]+)\s+clock \S+ \(rise edge\)", required)
        capture, _ = clock_pin_time(required)
        if capture is not None and edge:
            capture -= float(edge.group(1))
        yield {
            "slack": float(slack.group(1)),
            "start": start,
            "end": end,
            "group": group.group(1) if group else "",
            "stages": stages,
            "launch": launch,
            "capture": capture,
        }


def clock(value):
    return "-" if value is None else f"{value:.3f}"


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 10
    with open(sys.argv[1]) as report:
        found = sorted(paths(report.read()), key=lambda path: path["slack"])
    if not found:
        raise SystemExit("worst_paths: no path in " + sys.argv[1])
    for path in found[:count]:
        print(
            f"{path['slack']:7.3f} ns  {unit(path['start'])} -> {unit(path['end'])}  "
            f"{path['stages']} cells  launch clock {clock(path['launch'])}  "
            f"capture clock {clock(path['capture'])}  {path['group']}  "
            f"{path['start']} -> {path['end']}"
        )


if __name__ == "__main__":
    main()
