# Cells of a database by kind

import argparse
import re
import sys
from collections import Counter

try:
    import odb
except ImportError:
    print("cell_kinds: no odb module, run this under 'openroad -python'")
    sys.exit(1)

# Kinds by master, then by the names that the flow's steps give their cells
KINDS = [
    ("spare", lambda master, name: name.startswith("spare_")),
    ("pad ring", lambda master, name: master.startswith("sg13g2_IOPad") or master in ("sg13g2_Corner", "bondpad_70x70")
     or master.startswith("sg13g2_Filler")),
    ("SRAM", lambda master, name: master.startswith("RM_IHPSG13_")),
    ("decap", lambda master, name: master.startswith("sg13g2_decap")),
    ("fill", lambda master, name: master.startswith("sg13g2_fill")),
    ("tie", lambda master, name: master in ("sg13g2_tiehi", "sg13g2_tielo")),
    ("antenna diode", lambda master, name: master.startswith("sg13g2_antenna")),
    ("clock tree", lambda master, name: re.match(r"(clkbuf_|clknet_|clkload|clock_trunk|clock_unit_driver|clock_root_driver|clock_ungated_driver|"
                                                  r"clock_gate_driver|clock_group_|clock_balance|eco_clock_split)", name) is not None),
    ("clock gate", lambda master, name: re.match(r"sg13g2_s?lgcp", master) is not None),
    ("hold delay", lambda master, name: re.match(r"(hold|eco_\w+_hold_|port_hold_)", name) is not None),
    ("repair buffer", lambda master, name: re.match(r"(place|rebuffer|split|wire|clock_enable_buffer|test_mode_)", name) is not None
     and re.match(r"sg13g2_(buf|inv|dlygate)", master) is not None),
    ("flop", lambda master, name: re.match(r"sg13g2_(s?df|dl)", master) is not None),
]


def kind_of(inst):
    master = inst.getMaster().getName()
    return next((label for label, test in KINDS if test(master, inst.getName())), "logic")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    args = parser.parse_args()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    counts = Counter()
    areas = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = kind_of(inst)
        counts[kind] += 1
        areas[kind] += master.getWidth() * master.getHeight() / micron / micron
    print(f"cell_kinds: {args.odb}")
    for label in [label for label, _ in KINDS] + ["logic"]:
        print(f"cell_kinds: {label:14s} {counts[label]:7d} cells {areas[label] / 1e6:8.4f} mm2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
