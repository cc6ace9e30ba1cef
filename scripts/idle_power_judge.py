#!/usr/bin/env python3
"""Idle power judgement of one level."""

import argparse
import re
import sys


def read_results(path):
    results = {"clocks": []}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "clock":
                results["clocks"].append((fields[1], float(fields[2]), float(fields[3])))
            elif fields[0] == "spef":
                results["spef"] = fields[1]
            else:
                results[fields[0]] = float(fields[1])
    for key in ("pins", "total_w", "macro_w"):
        if key not in results:
            raise SystemExit(f"idle power: {path} has no {key}")
    return results


def saif_duration_ns(path):
    with open(path) as stream:
        head = stream.read(4096)
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", head)
    duration = re.search(r"\(DURATION\s+(\d+)\)", head)
    if not scale or not duration:
        raise SystemExit(f"idle power: {path} has no TIMESCALE or DURATION")
    unit = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[scale.group(2)]
    return int(duration.group(1)) * int(scale.group(1)) * unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--full", required=True, help="results of the full-load window")
    parser.add_argument("--idle", required=True, help="results of the idle window")
    parser.add_argument("--full-saif", required=True)
    parser.add_argument("--idle-saif", required=True)
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    args = parser.parse_args()

    failures = []
    windows = {}
    for name, results_path, saif_path in (("full", args.full, args.full_saif), ("idle", args.idle, args.idle_saif)):
        results = read_results(results_path)
        results["duration_ns"] = saif_duration_ns(saif_path)
        windows[name] = results

        # annotation
        known = results.get("pins_saif", 0) + results.get("pins_constant", 0)
        share = 100.0 * known / results["pins"] if results["pins"] else 0.0
        results["annotated_pct"] = share
        if share < args.min_annotated_pct:
            failures.append(f"{name} window: activity annotated for {share:.1f}% of {results['pins']:.0f} pins, "
                            f"below {args.min_annotated_pct:.0f}%")

        # clocks against the SDC
        # No clock may run faster than the SDC's period, and under full load every clock runs at it.
        for clock, period_ps, rate in results["clocks"]:
            wanted = 2.0 / (period_ps * 1e-12)
            if rate > wanted * 1.01 or (name == "full" and rate < wanted * 0.99):
                failures.append(f"{name} window: clock {clock} toggles at {rate:.4g}/s, the SDC's period "
                                f"{period_ps:g} ps gives {wanted:.4g}/s")

        results["cell_mw"] = (results["total_w"] - results["macro_w"]) * 1e3

    # report
    print(f"idle power of {args.level}: standard cells only, SRAM macros left out")
    print(f"  {'window':<8}{'length ns':>12}{'pins':>10}{'annotated':>11}{'cells mW':>11}{'macros mW':>11}")
    for name, results in windows.items():
        print(f"  {name:<8}{results['duration_ns']:>12.1f}{results['pins']:>10.0f}"
              f"{results['annotated_pct']:>10.1f}%{results['cell_mw']:>11.4f}{results['macro_w'] * 1e3:>11.4f}")
    for name, results in windows.items():
        if "spef" in results:
            print(f"  {name} window parasitics from {results['spef']}, "
                  f"{results.get('drivers_unannotated', 0):.0f} drivers without them, "
                  f"{results.get('drivers_partial', 0):.0f} with part of them")
    if windows["full"]["cell_mw"] <= 0.0:
        failures.append("full-load standard-cell power is not positive")
        ratio = float("inf")
    else:
        ratio = 100.0 * windows["idle"]["cell_mw"] / windows["full"]["cell_mw"]
    print(f"  idle / full load: {ratio:.1f}% (limit {args.limit_pct:.0f}%)")
    if ratio > args.limit_pct:
        failures.append(f"idle standard-cell power is {ratio:.1f}% of full load, above the "
                        f"{args.limit_pct:.0f}% limit")

    for failure in failures:
        print(f"idle power: {failure}")
    print(f"idle power {args.level}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
