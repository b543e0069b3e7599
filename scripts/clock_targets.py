# Core clock targets

import argparse
import json
import re
import sys
from pathlib import Path

SUMMARY = re.compile(
    r"^\s*clock-report: (?P<corner>\w+) (?P<clock>\w+) insertion (?P<low>[-\d.]+)/(?P<mean>[-\d.]+)/(?P<high>[-\d.]+) ns "
    r"skew (?P<skew>[-\d.]+) ns levels (?P<levels>\d+-\d+) buffers (?P<buffers>\d+) gates (?P<gates>\d+) "
    r"registers (?P<registers>\d+) SRAM pins (?P<srams>\d+) ")


def read_summary(report, clock, corner):
    # Take the one summary line of the clock at the corner
    found = []
    for line in Path(report).read_text().splitlines():
        if "clock-report:" not in line or " insertion " not in line:
            continue
        match = SUMMARY.match(line)
        if not match:
            raise ValueError(f"unparsed summary line in {report}: {line.strip()}")
        if match["clock"] == clock and match["corner"] == corner:
            found.append(match)
    if len(found) != 1:
        raise ValueError(f"{report} has {len(found)} summary lines of {clock} at {corner}, not 1")
    return found[0]


def find_figure(data, name):
    # Search the sign-off report for a figure by name, at any depth
    hits = []
    if isinstance(data, dict):
        for key, value in data.items():
            if key == name and isinstance(value, (int, float)) and not isinstance(value, bool):
                hits.append(float(value))
            else:
                hits.extend(find_figure(value, name))
    elif isinstance(data, list):
        for value in data:
            hits.extend(find_figure(value, name))
    return hits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock-report", required=True, help="clock report of the slow corner")
    parser.add_argument("--signoff-report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--max-power-mw", type=float, required=True)
    parser.add_argument("--max-skew-ns", type=float, required=True)
    parser.add_argument("--max-insertion-ns", type=float, required=True)
    args = parser.parse_args()

    try:
        print(f"clock_targets: reading {args.clock_report}")
        summary = read_summary(args.clock_report, args.clock, args.corner)
        print(f"clock_targets: reading clock_power_mw from {args.signoff_report}")
        powers = find_figure(json.loads(Path(args.signoff_report).read_text()), "clock_power_mw")
        if len(powers) != 1:
            raise ValueError(f"{args.signoff_report} has {len(powers)} clock_power_mw figures, not 1")
    except (OSError, ValueError) as error:
        print(f"clock_targets: {error}")
        print("RESULT clock_targets FAIL unreadable")
        return 1

    figures = [
        ("clock network power", powers[0], args.max_power_mw, "mW"),
        (f"{args.clock} skew at {args.corner}", float(summary["skew"]), args.max_skew_ns, "ns"),
        (f"{args.clock} insertion max at {args.corner}", float(summary["high"]), args.max_insertion_ns, "ns"),
    ]
    missed = []
    for label, value, limit, unit in figures:
        verdict = "ok" if value <= limit else "MISSED"
        print(f"clock_targets: {label} {value:.3f} {unit} (at most {limit}) {verdict}")
        if value > limit:
            missed.append(label)
    figure = f"power-{powers[0]:.2f}mW-skew-{float(summary['skew']):.3f}ns-insertion-{float(summary['high']):.3f}ns"
    if missed:
        print(f"RESULT clock_targets FAIL {figure}")
        return 1
    print(f"RESULT clock_targets PASS {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
