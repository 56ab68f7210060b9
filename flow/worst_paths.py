#!/usr/bin/env python3
"""Worst paths of a sign-off timing report, as a reStructuredText table."""

import argparse
import re
import sys

POINT = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def split_paths(text):
    """Yield the text of each path of a report."""
    starts = [match.start() for match in re.finditer(r"^Startpoint: ", text, re.M)]
    for index, start in enumerate(starts):
        end = starts[index + 1] if index + 1 < len(starts) else len(text)
        yield text[start:end]


def read_path(text):
    """Start, end, group, slack, clock arrivals, data delay and the largest stage of one path."""
    start = re.search(r"^Startpoint: (\S+)", text, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", text, re.M).group(1)
    group = re.search(r"^Path Group: (.+)$", text, re.M).group(1).strip()
    slack_match = None
    for line in text.splitlines():
        found = SLACK.match(line)
        if found:
            slack_match = found
    if slack_match is None:
        raise ValueError(f"no slack line in the path from {start} to {end}")

    # Points of the launch half: the clock up to the start's clock pin, then the data
    launch, capture = text.split("data arrival time", 1)
    points = [POINT.match(line) for line in launch.splitlines()]
    points = [(float(match.group(1)), float(match.group(2)), match.group(3), match.group(4))
              for match in points if match]
    clock_pin = None
    for index, (_, _, pin, _) in enumerate(points):
        if pin.split("/")[0] == start.split("/")[0] and index + 1 < len(points):
            clock_pin = index
            break
    if clock_pin is None:
        raise ValueError(f"no launch point of {start} with data after it in the path to {end}")
    launch_arrival = points[clock_pin][1]
    data = points[clock_pin + 1:]
    arrival = data[-1][1]
    largest = max(data, key=lambda point: point[0])

    # Capture clock arrival at the end's clock pin
    capture_points = [POINT.match(line) for line in capture.splitlines()]
    capture_points = [(float(match.group(1)), float(match.group(2)), match.group(3)) for match in capture_points if match]
    edge = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)", capture, re.M)
    capture_arrival = None
    for _, time, pin in capture_points:
        if pin.split("/")[0] == end.split("/")[0]:
            capture_arrival = time
    capture_latency = capture_arrival - float(edge.group(2)) if capture_arrival is not None and edge else None
    return {
        "start": start, "end": end, "group": group, "slack": float(slack_match.group(1)),
        "launch_latency": launch_arrival, "capture_latency": capture_latency,
        "data_delay": arrival - launch_arrival, "stages": len(data),
        "largest": largest,
    }


def describe(path):
    largest = path["largest"]
    parts = [f"data {path['data_delay']:.3f} ns in {path['stages']} points",
             f"largest {largest[0]:.3f} ns at {largest[2]} ({largest[3]})"]
    if path["capture_latency"] is not None:
        parts.append(f"clock {path['launch_latency']:.3f} ns at the start, {path['capture_latency']:.3f} ns at the end")
    return "; ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="setup.rpt or hold.rpt of a sign-off timing corner")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    # Read every path and keep the worst
    paths = [read_path(text) for text in split_paths(open(args.report).read())]
    if not paths:
        sys.exit(f"worst paths: {args.report} holds no path")
    paths.sort(key=lambda path: path["slack"])
    print(f"worst paths: {len(paths)} paths read from {args.report}", file=sys.stderr)

    # Write the table
    lines = [f".. list-table:: {args.title}", "   :header-rows: 1", "   :widths: 30 30 10 30", "",
             "   * - Start", "     - End", "     - Slack (ns)", "     - Path"]
    for path in paths[:args.count]:
        lines += [f"   * - ``{path['start']}``", f"     - ``{path['end']}`` ({path['group']})",
                  f"     - {path['slack']:+.3f}", f"     - {describe(path)}"]
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
