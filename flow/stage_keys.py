#!/usr/bin/env python3
"""Flow stage keys from file contents"""

import argparse
import glob
import hashlib
import os
import subprocess
import sys
import time

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# Each stage's own inputs, and the files that it leaves in results/, logs/
# and reports/. A stage's key also holds the key of the stage before it, so
# a change reruns that stage and every later one.
ECO_INPUTS = ["flow/eco.tcl", "flow/eco_extract.tcl", "flow/corner_views.tcl", "flow/clock_wires.tcl",
              "constraints/*.sdc", "constraints/common.tcl"]

STAGES = [
    ("synth", ["flow/config.mk", "rtl/*.sv", "flow/synth.tcl",
               "constraints/func.sdc", "constraints/common.tcl"], ["clock_period.txt", "1_*", "common.tcl"]),
    ("floorplan", ["flow/make_tracks.tcl", "flow/pad_ring.tcl", "flow/port_pins.tcl",
                   "doc/pinout.csv", "flow/scan_replace.tcl", "flow/macro_place.tcl",
                   "flow/pdn.tcl", "flow/pad_feeds.tcl"], ["2_*"]),
    ("place", ["flow/post_global_place.tcl", "flow/scan_stitch.tcl", "flow/spare_cells.tcl", "flow/spare_mix.tcl",
               "flow/tie_share.tcl", "flow/clusters.tcl"], ["3_*", "scan_chains.txt"]),
    ("cts", ["flow/clock_wires.tcl", "flow/clock_tree.tcl", "flow/clock_balance.tcl", "flow/post_cts.tcl", "flow/shift_hold.tcl",
             "flow/spare_reach.tcl", "constraints/shift.sdc", "setting cts"], ["4_*"]),
    ("grt", ["flow/fastroute.tcl", "flow/antenna_guard.tcl"], ["5_1_*", "route.guide"]),
    ("route", ["flow/decap.tcl"], ["5_2_*", "5_3_*", "5_route.sdc"]),
]
LATE_STAGES = [
    ("eco", [], ["5_4_eco.odb"]),
    ("port_hold", ["flow/port_hold.tcl", "flow/eco_extract.tcl", "flow/corner_views.tcl", "flow/clock_wires.tcl",
                   "constraints/func.sdc", "constraints/common.tcl"], ["5_4_port_hold*"]),
    ("reach", ["flow/reach_repair.tcl", "flow/spare_mix.tcl", "flow/clusters.tcl", "flow/fastroute.tcl"],
     ["5_4_reach*"]),
    ("wires", ["flow/wire_repair.tcl", "flow/open_nets.py", "flow/eco_extract.tcl", "flow/fastroute.tcl"],
     ["5_4_wires*"]),
    ("supply", ["flow/supply_connect.tcl"], ["5_5_*", "5_route.odb"]),
    ("finish", [], ["6_1_*", "6_final*", "6_report*"]),
    ("seal", ["flow/seal_fill.py"], ["6_sealed*"]),
]


def stage_list(rounds, cts_settings, eco_settings):
    stages = [(name, [f"setting {cts_settings}" if item == "setting cts" else item for item in inputs], outputs)
              for name, inputs, outputs in STAGES]
    for number, spec in enumerate(rounds, start=1):
        stages.append((f"eco_{number}", ECO_INPUTS + [f"round {spec}", f"setting {eco_settings}"],
                       [f"5_4_eco_{number}.*", f"5_4_eco_{number}_*"]))
    return stages + LATE_STAGES


def tool_versions():
    lines = []
    for command in (["openroad", "-version"], ["yosys", "-V"], ["klayout", "-v"]):
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=60)
        except (OSError, subprocess.TimeoutExpired) as error:
            sys.exit(f"stage keys: {command[0]} did not run ({error})")
        lines.append(result.stdout.strip())
    return "\n".join(lines)


def stage_keys(stages, settings):
    keys = {}
    previous = hashlib.sha256(settings.encode()).hexdigest()
    for name, inputs, _ in stages:
        digest = hashlib.sha256(previous.encode())
        for pattern in inputs:
            if pattern.startswith(("round ", "setting ")):
                digest.update(pattern.encode())
                continue
            paths = sorted(glob.glob(os.path.join(PROJECT, pattern)))
            if not paths:
                sys.exit(f"stage keys: {pattern} matches no file")
            for path in paths:
                digest.update(os.path.relpath(path, PROJECT).encode())
                with open(path, "rb") as handle:
                    digest.update(hashlib.sha256(handle.read()).digest())
        previous = digest.hexdigest()
        keys[name] = previous
    return keys


def stage_files(work, patterns):
    files = []
    for folder in ("results", "logs", "reports"):
        base = os.path.join(work, folder, "ihp-sg13g2", "kfa_chip", "base")
        for pattern in patterns:
            files += glob.glob(os.path.join(base, pattern))
    return sorted(set(files), key=os.path.getmtime)


def prepare(work, stages, keys):
    key_dir = os.path.join(work, "keys")
    os.makedirs(key_dir, exist_ok=True)

    # Keep stages whose recorded key is today's, and date their files in order.
    # The flow's own objects (clock period, layer maps) come first, because
    # synthesis depends on them.
    objects = os.path.join(work, "objects", "ihp-sg13g2", "kfa_chip", "base")
    stamp = time.time_ns()
    kept = 0
    for name, _, patterns in stages:
        key_file = os.path.join(key_dir, name)
        files = stage_files(work, patterns)
        recorded = open(key_file).read().strip() if os.path.exists(key_file) else ""
        if recorded != keys[name] or not files:
            break
        if name == "synth":
            objects_files = [os.path.join(folder, name) for folder, _, names in os.walk(objects) for name in names]
            files = sorted(objects_files, key=os.path.getmtime) + files
        for path in files:
            os.utime(path, ns=(stamp, stamp))
            stamp += 1_000_000
        print(f"stage keys: {name} kept")
        kept += 1

    # Remove the first stale stage and everything after it
    for name, _, patterns in stages[kept:]:
        files = stage_files(work, patterns)
        for path in files:
            os.remove(path)
        key_file = os.path.join(key_dir, name)
        if os.path.exists(key_file):
            os.remove(key_file)
        if files:
            print(f"stage keys: {name} removed ({len(files)} files)")


def mark(work, stages, keys, names):
    key_dir = os.path.join(work, "keys")
    os.makedirs(key_dir, exist_ok=True)
    known = [stage[0] for stage in stages]
    for name in names:
        if name not in known:
            sys.exit(f"stage keys: no stage {name}")
        patterns = dict((stage[0], stage[2]) for stage in stages)[name]
        if not stage_files(work, patterns):
            sys.exit(f"stage keys: {name} has no output to mark")
        with open(os.path.join(key_dir, name), "w") as handle:
            handle.write(keys[name] + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["prepare", "mark", "show"])
    parser.add_argument("stages", nargs="*")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", required=True)
    parser.add_argument("--rounds", required=True)
    parser.add_argument("--cts-settings", default="")
    parser.add_argument("--eco-settings", default="")
    args = parser.parse_args()

    rounds = args.rounds.split()
    stages = stage_list(rounds, args.cts_settings, args.eco_settings)
    settings = "\n".join([f"threads {args.threads}", f"pdk {os.environ.get('PDK_ROOT', '')}",
                          f"flow {os.environ.get('FLOW_HOME', '')}", tool_versions()])
    keys = stage_keys(stages, settings)

    if args.action == "prepare":
        prepare(args.work, stages, keys)
    elif args.action == "mark":
        mark(args.work, stages, keys, args.stages)
    else:
        for name, _, _ in stages:
            print(name, keys[name])


if __name__ == "__main__":
    main()
