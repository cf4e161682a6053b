#!/usr/bin/env python3
"""Summed static IR drop of the top and the bank partition, per rail and per workload.

The drops of the two levels add, so 'Solleret-L2 requirements' (3% at 1.25 times peak power)
bounds their sum at 2.4% of the supply at peak power. The plan gives the top its share from the
bump to the partition's straps, so a cell inside a partition sees the top's drop at its partition
plus the partition's own drop, and a cell of the top sees the top's drop alone. The figure of a
rail is the larger of the two: the top's worst drop, and the top's worst drop at a partition
instance plus the partition's worst drop.

The worst drops come from the ir items of each level's sign-off report.json, and the workload's
mode from the item total of its power check, so each run must include the checks power and ir.
The top's drop at its partitions comes from the node voltages that its ir check writes beside the
report (ir/NET.voltage.csv), one row for each partition instance.
"""

import argparse
import csv
import json
import os
import re
import sys

SUM_LIMIT_PCT = 2.4
LEVELS = ("solleret_l2", "l2_bank")
PARTITION_INSTANCE = re.compile(r"u_bank[0-9]+")
# The voltage files give volts to six places; a drop read from them may differ from the
# report's rounded figure by this much before the two are taken for different runs.
MATCH_TOLERANCE_PCT = 0.01


class CannotRun(Exception):
    pass


def load_report(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        raise CannotRun(f"no readable report {path}: {error}")


def check_items(report, check, path):
    result = report.get("checks", {}).get(check)
    if result is None:
        raise CannotRun(f"{path} has no {check} check")
    return result.get("items", [])


def workload_mode(report, path):
    for item in check_items(report, "power", path):
        if item.get("name") == "total":
            found = re.search(r"\bmode (\S+?),", item.get("text", ""))
            if found:
                return found.group(1)
            raise CannotRun(f"unparsed power item in {path}: {item.get('text')!r}")
    raise CannotRun(f"{path} has no total power item")


def drops_pct(report, path):
    """Drop of each supply net as a share of the supply, as the ir check measured it."""
    drops = {}
    for item in check_items(report, "ir", path):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        found = re.match(r"([-+0-9.eE]+) % \(at most ", item.get("text", ""))
        if item.get("status") == "error" or not found:
            raise CannotRun(f"{path}, {name}: {item.get('text')!r}")
        drops[name[len("drop/"):]] = float(found.group(1))
    if not drops:
        raise CannotRun(f"{path} has no drop figure in its ir check")
    return drops


def level_drops(path, level, mode):
    report = load_report(path)
    if report.get("top") != level:
        raise CannotRun(f"{path} is a run of {report.get('top')}, not {level}")
    seen_mode = workload_mode(report, path)
    if seen_mode != mode:
        raise CannotRun(f"{path} ran the {seen_mode} workload, not {mode}")
    return drops_pct(report, path)


def node_voltages(path):
    """Voltage of each node row: (instance, volts)."""
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream))
    except OSError as error:
        raise CannotRun(f"no readable voltage file {path}: {error}")
    if not rows or "Instance" not in rows[0] or "Voltage" not in rows[0]:
        raise CannotRun(f"{path} has no Instance and Voltage columns")
    try:
        return [(row["Instance"], float(row["Voltage"])) for row in rows]
    except (TypeError, ValueError):
        raise CannotRun(f"unparsed voltage in {path}")


def partition_drops_pct(report_path, drops):
    """The top's worst drop at a partition instance, for each rail, from its voltage files."""
    ir_dir = os.path.join(os.path.dirname(report_path), "ir")
    voltages = {net: node_voltages(os.path.join(ir_dir, f"{net}.voltage.csv")) for net in drops}
    # The power rail stands at the supply at its sources, the ground rail at 0 V.
    highest = {net: max(volts for _, volts in nodes) for net, nodes in voltages.items()}
    supply = max(highest.values())
    if supply <= 0:
        raise CannotRun(f"no supply voltage in {ir_dir}")
    at_partitions = {}
    for net, nodes in voltages.items():
        is_power = highest[net] == supply
        reference = supply if is_power else min(volts for _, volts in nodes)
        node_drops = [(instance, abs(reference - volts) / supply * 100) for instance, volts in nodes]
        worst = max(drop for _, drop in node_drops)
        if abs(worst - drops[net]) > MATCH_TOLERANCE_PCT:
            raise CannotRun(f"{net}.voltage.csv in {ir_dir} reads a worst drop of {worst:.4f} %, "
                            f"its report {drops[net]} %: not the same run")
        partition = [drop for instance, drop in node_drops if PARTITION_INSTANCE.fullmatch(instance)]
        if not partition:
            raise CannotRun(f"{net}.voltage.csv in {ir_dir} has no partition instance")
        at_partitions[net] = max(partition)
    return at_partitions


def measure_mode(mode, paths):
    """One MEASURE line a rail; returns whether every rail passed."""
    top, partition = (level_drops(path, level, mode) for path, level in zip(paths, LEVELS))
    if top.keys() != partition.keys():
        raise CannotRun(f"the {mode} runs name different rails: {sorted(top)} and {sorted(partition)}")
    top_at_partitions = partition_drops_pct(paths[0], top)
    passed = True
    for net in sorted(top):
        partition_cells = top_at_partitions[net] + partition[net]
        total = max(top[net], partition_cells)
        verdict = "PASS" if total <= SUM_LIMIT_PCT else "FAIL"
        passed &= verdict == "PASS"
        print(f"MEASURE ir_sum_{mode}_{net}_pct {total:.3f} % {verdict} "
              f"(limit at most {SUM_LIMIT_PCT} %: top cells {top[net]:.3f}; partition cells "
              f"{partition_cells:.3f}, top at the partition {top_at_partitions[net]:.3f} "
              f"+ partition {partition[net]:.3f})")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    for mode in ("func", "shift"):
        parser.add_argument(f"--{mode}", nargs=2, metavar=("TOP_REPORT", "PARTITION_REPORT"), required=True,
                            help=f"report.json of the top's and the partition's runs on the {mode} workload")
    arguments = parser.parse_args()

    status = 0
    for mode in ("func", "shift"):
        paths = getattr(arguments, mode)
        print(f"NOTE {mode}: top {paths[0]}, partition {paths[1]}")
        try:
            if not measure_mode(mode, paths):
                status = max(status, 1)
        except CannotRun as error:
            print(f"CANNOT RUN: {error}")
            status = 2
    return status


if __name__ == "__main__":
    sys.exit(main())
