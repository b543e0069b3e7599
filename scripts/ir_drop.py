# IR drop report of one workload from the solver's results

import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

SUPPLY = {"VDD": 1.2, "VSS": 0.0}
RUNS = {"workload": "full load", "epoch": "partial load", "idle": "idle"}
FIELDS = {"Total power": "power", "Supply voltage": "supply", "Worstcase voltage": "worst_voltage",
          "Average IR drop": "average", "Worstcase IR drop": "worst"}
# PSM prints its figures to three digits
PRINTED = 6e-3


def solver_results(log):
    # Take the IR report blocks that PSM printed
    text = log.read_text()
    if "ir_drop: done" not in text:
        raise RuntimeError(f"{log} does not end with a finished run")
    loaded = re.search(r"^ir_drop: (\d+) cells carry (\S+) W", text, re.M)
    if not loaded:
        raise RuntimeError(f"{log} gives no loaded power")
    results = {}
    for block in re.findall(r"^#+ IR report #+\n(.*?)^#+$", text, re.M | re.S):
        values = dict(re.findall(r"^([A-Za-z ]+?)\s*: (\S+)", block, re.M))
        if "Net" not in values or any(key not in values for key in FIELDS):
            raise RuntimeError(f"{log}: unparsed IR report block")
        results[values["Net"]] = {FIELDS[key]: float(values[key]) for key in FIELDS}
    for net in SUPPLY:
        if net not in results:
            raise RuntimeError(f"{log} holds no IR report for {net}")
    return int(loaded.group(1)), float(loaded.group(2)), results


def read_layout(path):
    layout = {"sram": {}, "pad": [], "source": []}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "die":
            layout["die"] = [int(value) / 1000 for value in fields[1:]]
        elif fields[0] == "sram":
            layout["sram"][fields[1].replace("\\", "")] = [int(value) / 1000 for value in fields[2:]]
        elif fields[0] in ("pad", "source"):
            layout[fields[0]].append(fields[1:])
        else:
            raise RuntimeError(f"{path}: unparsed line {line}")
    if "die" not in layout or not layout["sram"] or not layout["pad"]:
        raise RuntimeError(f"{path} lacks the die, the SRAMs or the pads")
    return layout


def read_voltages(path, net):
    # Drop at each instance pin node, in volts
    if not path.is_file():
        raise RuntimeError(f"{path} is missing")
    nodes = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        if next(rows, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise RuntimeError(f"{path} does not start with the voltage file header")
        for row in rows:
            if len(row) != 6:
                raise RuntimeError(f"{path}: unparsed line {','.join(row)}")
            drop = abs(SUPPLY[net] - float(row[5]))
            nodes.append((row[0], row[1], float(row[3]), float(row[4]), drop))
    if not nodes:
        raise RuntimeError(f"{path} holds no nodes")
    return nodes


def read_cell_powers(path, scale):
    powers = {}
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        next(rows)
        for row in rows:
            if not row[2].startswith("PAD") and float(row[8]) > 0:
                powers[row[0]] = (row[1], float(row[8]) * scale)
    return powers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--run", required=True, choices=RUNS)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    folder = work / f"ir_{args.case}"
    for path in (work / f"ir_{args.case}.log", work / f"cells_{args.run}.csv", work / "cell_units.csv",
                 folder / "layout.txt"):
        if not path.is_file():
            raise RuntimeError(f"{path} is missing")

    # Check that the workload's power reached the solver
    loaded, loaded_power, solved = solver_results(work / f"ir_{args.case}.log")
    powers = read_cell_powers(work / f"cells_{args.run}.csv", args.scale)
    expected = sum(power for _, power in powers.values())
    if loaded != len(powers) or abs(loaded_power - expected) > 1e-6 * expected:
        raise RuntimeError(f"the solver run loaded {loaded} cells with {loaded_power:.6e} W, "
                           f"the cell table gives {len(powers)} cells with {expected:.6e} W")
    for net, result in solved.items():
        if abs(result["power"] - expected) > PRINTED * expected:
            raise RuntimeError(f"PSM solved {net} for {result['power']:.3e} W, {expected:.3e} W were set")
    print(f"ir_drop: {args.case}: {len(powers)} cells with {expected * 1e3:.3f} mW on the grid")

    layout = read_layout(folder / "layout.txt")
    with open(work / "cell_units.csv", newline="") as stream:
        units = {row["name"]: row["unit"] for row in csv.DictReader(stream)}

    # Find the worst pin node, the nearest cell with power, and the SRAM pins
    figures = {"case": args.case, "run": args.run, "scale": args.scale, "power": expected, "nets": {}}
    for net in SUPPLY:
        nodes = read_voltages(folder / f"voltage_{net}.csv", net)
        on_grid = {node[0] for node in nodes}
        missing = [name for name in powers if name not in on_grid]
        if missing:
            raise RuntimeError(f"{len(missing)} cells with power have no node on {net}, such as {missing[0]}")
        worst = max(nodes, key=lambda node: node[4])
        x, y = worst[2], worst[3]
        near = min((node for node in nodes if node[0] in powers),
                   key=lambda node: math.hypot(node[2] - x, node[3] - y))
        sram = defaultdict(float)
        for name, _, _, _, drop in nodes:
            name = name.replace("\\", "")
            if name in layout["sram"]:
                sram[name] = max(sram[name], drop)
        absent = [name for name in layout["sram"] if name not in sram]
        if absent:
            raise RuntimeError(f"no {net} pin node on {', '.join(absent)}")
        # Quote the pin figure, which has six digits, unless PSM found a worse node off the pins
        cell = near[0].replace("\\", "")
        off_pins = solved[net]["worst"] > worst[4] * (1 + PRINTED) + 1e-6
        figures["nets"][net] = {
            "worst": solved[net]["worst"] if off_pins else worst[4], "off_pins": off_pins,
            "average": solved[net]["average"], "pin_worst": worst[4],
            "x": x, "y": y, "cell": cell, "master": powers[near[0]][0], "unit": units.get(cell, "unknown"),
            "distance": math.hypot(near[2] - x, near[3] - y), "sram": dict(sram)}
        print(f"ir_drop: {args.case}: {net} worst {figures['nets'][net]['worst'] * 1e3:.3f} mV at ({x:.1f}, {y:.1f})")

    # Write the report
    title = RUNS[args.run] + (f" x{args.scale:g}" if args.scale != 1 else "")
    lines = [f"Oilfish-KFA static IR drop, {title} (test={args.run})", "",
             f"Power on the core grid   {expected * 1e3:.3f} mW, standard cells and SRAMs of test={args.run}"
             + (f" times {args.scale:g}" if args.scale != 1 else "") + ", pads left out",
             f"Cells loaded             {len(powers)}, each with its own typical-corner power",
             "Resistances              kit sheet and via resistances of the tech LEF", ""]
    lines.append(f"{'Rail':<6}{'worst mV':>10}{'of 1.2 V':>10}{'average mV':>12}  {'worst at (x, y) um':<22}nearest cell with power")
    for net, entry in figures["nets"].items():
        lines.append(f"{net:<6}{entry['worst'] * 1e3:>10.3f}{100 * entry['worst'] / 1.2:>9.2f}%"
                     f"{entry['average'] * 1e3:>12.2f}  {'(%.1f, %.1f)' % (entry['x'], entry['y']):<22}"
                     f"{entry['cell']} ({entry['master']}, {entry['unit']}, {entry['distance']:.1f} um away)")
    for net, entry in figures["nets"].items():
        if entry["off_pins"]:
            lines.append(f"The worst {net} node is not a cell pin. The worst pin drops {entry['pin_worst'] * 1e3:.3f} mV "
                         "at the location given.")
    lines += ["", f"{'SRAM, worst supply pin':<48}{'VDD mV':>9}{'VSS mV':>9}"]
    for name in layout["sram"]:
        lines.append(f"{name:<48}{figures['nets']['VDD']['sram'][name] * 1e3:>9.3f}"
                     f"{figures['nets']['VSS']['sram'][name] * 1e3:>9.3f}")

    lines += ["", "Sources"]
    for net, pad, *_ in layout["pad"]:
        feeds = [source for source in layout["source"] if source[1] == pad and source[0] == net]
        layers = sorted({source[2] for source in feeds})
        lines.append(f"{net:<6}{pad:<22}{len(feeds)} feed strap{'s' if len(feeds) > 1 else ''} on {', '.join(layers)}")
    lines += ["",
              "Each rail is fed only from its core supply pads, found in the database by their masters",
              "(sg13g2_IOPadVdd, sg13g2_IOPadVss). An ideal source at 1.2 V or 0 V covers each feed strap",
              "where it enters its pad. PSM ties sources to the grid's top layer, so a feed on TopMetal1",
              "is fed at the nearest TopMetal2 node, the ring where the feed crosses it, and its own",
              "TopMetal1 length is left out. Package and bond wires are not modelled.",
              "Drops are static, from each cell's average power over the workload's window.", ""]
    Path(args.report).write_text("\n".join(lines))
    (work / f"ir_{args.case}.json").write_text(json.dumps(figures, indent=1))
    print(f"ir_drop: wrote {args.report}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"ir_drop: {type(error).__name__}: {error}")
        status = 1
    sys.exit(status)
