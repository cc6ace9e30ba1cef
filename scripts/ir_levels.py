#!/usr/bin/env python3
"""Static IR drop of both levels added"""

import argparse
import csv
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")


class CheckError(Exception):
    pass


def figure(text, label, path):
    match = re.search(rf"^{label}\s*:\s*(\S+) V", text, re.M)
    if not match:
        raise CheckError(f"{path} has no '{label}' line")
    try:
        return float(match.group(1))
    except ValueError:
        raise CheckError(f"{path} has an unreadable '{label}' line: {match.group(0)}")


def worst_drop(run, rail, supply):
    """Worst drop of one rail in volts, the larger of the solver's summary and its node voltages"""
    log = run / "ir" / f"{rail}.log"
    if not log.is_file():
        raise CheckError(f"{log} is missing")
    text = log.read_text()
    if "IR report" not in text:
        raise CheckError(f"{log} has no IR report")
    drop = figure(text, "Worstcase IR drop", log)
    nodes = run / "ir" / f"{rail}.voltage.csv"
    if nodes.is_file():
        with nodes.open() as table:
            voltages = [float(row["Voltage"]) for row in csv.DictReader(table)]
        if not voltages:
            raise CheckError(f"{nodes} has no nodes")
        node_drop = supply - min(voltages) if rail == "VDD" else max(voltages)
        print(f"ir_drop_levels: {run.name:10} {rail} {drop * 1e3:6.2f} mV in the summary, "
              f"{node_drop * 1e3:6.2f} mV at the worst of {len(voltages)} nodes")
        drop = max(drop, node_drop)
    else:
        print(f"ir_drop_levels: {run.name:10} {rail} {drop * 1e3:6.2f} mV in the summary, no node voltages")
    return drop


def supply_of(run):
    log = run / "ir" / "VDD.log"
    if not log.is_file():
        raise CheckError(f"{log} is missing")
    supply = figure(log.read_text(), "Supply voltage", log)
    if supply <= 0:
        raise CheckError(f"{log} gives a supply of {supply} V")
    return supply


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port-run", required=True, type=Path)
    parser.add_argument("--top-run", required=True, type=Path)
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply for each rail")
    arguments = parser.parse_args()
    try:
        run(arguments)
    except CheckError as error:
        print(f"ir_drop_levels: FAIL, {error}")
        sys.exit(1)
    except Exception as error:
        print(f"ir_drop_levels: FAIL, stopped: {type(error).__name__}: {error}")
        sys.exit(1)


def run(arguments):
    # read both supplies
    supply = supply_of(arguments.port_run)
    top_supply = supply_of(arguments.top_run)
    if abs(top_supply - supply) > 1e-6:
        raise CheckError(f"the runs name different supplies, {supply} V and {top_supply} V")
    print(f"ir_drop_levels: supply {supply} V, limit {arguments.limit}% ({supply * arguments.limit * 10:.1f} mV) a rail")

    # add up each rail
    failed = []
    for rail in RAILS:
        port_drop = worst_drop(arguments.port_run, rail, supply)
        top_drop = worst_drop(arguments.top_run, rail, supply)
        total = port_drop + top_drop
        share = 100.0 * total / supply
        verdict = "pass" if share <= arguments.limit else "FAIL"
        print(f"ir_drop_levels: {rail} {port_drop * 1e3:.2f} mV in the port + {top_drop * 1e3:.2f} mV at the top "
              f"= {total * 1e3:.2f} mV, {share:.2f}% {verdict}")
        if verdict == "FAIL":
            failed.append(f"{rail} drops {share:.2f}% over both levels")
    if failed:
        raise CheckError("; ".join(failed))
    print("ir_drop_levels: passed")


if __name__ == "__main__":
    main()
