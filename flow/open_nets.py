#!/usr/bin/env python3
"""Open nets in an extracted SPEF"""

import argparse
import sys


def find_root(parent, node):
    while parent[node] != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def join(parent, first, second):
    parent.setdefault(first, first)
    parent.setdefault(second, second)
    first = find_root(parent, first)
    second = find_root(parent, second)
    if first != second:
        parent[first] = second


def check_net(name, pins, resistors):
    """Return True when every pin of a net lies in one resistor network"""
    if len(pins) < 2:
        return True
    parent = {pin: pin for pin in pins}
    for first, second in resistors:
        join(parent, first, second)
    roots = {find_root(parent, pin) for pin in pins}
    return len(roots) == 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    args = parser.parse_args()

    names = {}
    open_nets = []
    checked = 0
    net = None
    section = None
    pins = []
    resistors = []
    with open(args.spef) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if not fields:
                continue

            # Map the name indices before the nets
            if net is None and section == "names" and fields[0].startswith("*") and len(fields) == 2:
                names[fields[0]] = fields[1]
                continue
            if fields[0] == "*NAME_MAP":
                section = "names"
                continue

            # Collect the pins and resistors of each net
            if fields[0] == "*D_NET":
                net = names.get(fields[1], fields[1])
                section = None
                pins = []
                resistors = []
            elif net is None:
                continue
            elif fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
            elif fields[0] == "*END":
                checked += 1
                if not check_net(net, pins, resistors):
                    open_nets.append(net)
                net = None
                section = None
            elif section == "*CONN":
                if fields[0] not in ("*I", "*P") or len(fields) < 3:
                    sys.exit(f"open nets: line {number} not understood: {line.strip()}")
                pins.append(fields[1])
            elif section == "*RES":
                if len(fields) != 4:
                    sys.exit(f"open nets: line {number} not understood: {line.strip()}")
                resistors.append((fields[1], fields[2]))

    if checked == 0:
        sys.exit(f"open nets: no net found in {args.spef}")
    if net is not None:
        sys.exit(f"open nets: {args.spef} ends inside net {net}")
    for name in open_nets:
        print(name)
    print(f"open nets: {len(open_nets)} of {checked} nets with a network that does not join every pin",
          file=sys.stderr)


if __name__ == "__main__":
    main()
