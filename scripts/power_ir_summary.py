# One table of power and IR drop for all workloads

import argparse
import json
import re
import sys
from pathlib import Path

CASES = [("full load", "workload", "workload"), ("partial load", "epoch", "epoch"), ("idle", "idle", "idle"),
         ("full load x1.25", "workload", "workload_x1.25")]
MACROS = [(r"u_bank_port\[(\d+)\]", "bank {}"), (r"u_desc_fetch", "descriptor RAM"),
          (r"u_link_rx", "receive FIFO"), (r"u_link_tx", "transmit FIFO")]


def short(name):
    for pattern, label in MACROS:
        match = re.search(pattern, name)
        if match:
            return label.format(*match.groups())
    return name


def load(path):
    if not path.is_file():
        raise RuntimeError(f"{path} is missing")
    return json.loads(path.read_text())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    work = Path(args.work)

    full = load(work / "power_workload.json")
    header = (f"{'Case':<17}{'std cells mW':>13}{'of full':>9}{'SRAMs mW':>10}{'pads mW':>9}{'grid mW':>9}"
              f"{'VDD mV':>9}{'%':>7}{'VSS mV':>9}{'%':>7}  worst SRAM pin")
    lines = ["Oilfish-KFA power and static IR drop, typical corner", "", header]
    for label, run, case in CASES:
        power = load(work / f"power_{run}.json")
        drop = load(work / f"ir_{case}.json")
        scale = drop["scale"]
        standard = power["standard"] * scale
        pads = f"{power['groups']['Pad'] * 1e3:>9.3f}" if scale == 1 else f"{'-':>9}"
        pins = [(value, net, name) for net, entry in drop["nets"].items() for name, value in entry["sram"].items()]
        value, net, name = max(pins)
        row = (f"{label:<17}{standard * 1e3:>13.3f}{100 * standard / full['standard']:>8.1f}%"
               f"{power['groups']['Macro'] * scale * 1e3:>10.3f}{pads}{drop['power'] * 1e3:>9.3f}")
        for rail in ("VDD", "VSS"):
            worst = drop["nets"][rail]["worst"]
            row += f"{worst * 1e3:>9.3f}{100 * worst / 1.2:>6.2f}%"
        lines.append(row + f"  {value * 1e3:.3f} mV {net}, {short(name)}")
    lines += ["",
              "Standard cells are the sequential, combinational and clock network groups. The core grid",
              "carries the standard cells and the SRAMs; the pads draw from the pad ring. The x1.25 row",
              "scales every cell's full-load power by 1.25. Drops are static, in percent of 1.2 V.", ""]
    Path(args.report).write_text("\n".join(lines))
    print(f"power_ir_summary: wrote {args.report}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"power_ir_summary: {type(error).__name__}: {error}")
        status = 1
    sys.exit(status)
