#!/usr/bin/env python3
"""Channels between the top's macros"""

import argparse
import re
import sys
from pathlib import Path

# Import the DEF readers beside this file, and leave no byte code in the source tree.
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_share import CheckError, components, fail, lef_sizes, read_text  # noqa: E402

PORTS = [f"u_port{index}" for index in range(8)]


def placements(text, path):
    """Lower left corner and orientation of every placed component"""
    found = {}
    for name, x, y, orient in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                                         text, re.M):
        found[name] = (int(x), int(y), orient)
    if not found:
        raise CheckError(f"{path} has no placed components")
    return found


def core_box(text, path, site):
    """Box around the rows, in um"""
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CheckError(f"{path} has no UNITS line")
    scale = int(units.group(1))
    rows = [(int(x) / scale, int(y) / scale, int(across), int(up))
            for x, y, across, up in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+)", text, re.M)]
    if not rows:
        raise CheckError(f"{path} has no rows")
    return (scale, min(x for x, y, across, up in rows), min(y for x, y, across, up in rows),
            max(x + across * site[0] for x, y, across, up in rows), max(y + up * site[1] for x, y, across, up in rows))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=12.0)
    arguments = parser.parse_args()
    try:
        run(arguments)
    except CheckError as error:
        fail("top_channels", str(error))
    except Exception as error:
        fail("top_channels", f"stopped: {type(error).__name__}: {error}")


def run(arguments):
    path = arguments.def_file
    text = read_text(path)
    sizes = lef_sizes(arguments.lef)
    site = sizes.get("asap7sc7p5t")
    if not site:
        raise CheckError("no LEF gives the site asap7sc7p5t")
    units, core_left, core_bottom, core_right, core_top = core_box(text, path, site)
    print(f"top_channels: core ({core_left:.3f}, {core_bottom:.3f}) to ({core_right:.3f}, {core_top:.3f}) um")

    # find the macro boxes
    masters = dict(components(path))
    placed = placements(text, path)
    boxes = {}
    for name, master in masters.items():
        if master not in ("afwd_port", "fakeram7_128x64", "fakeregfile_128x64"):
            continue
        if name not in placed:
            raise CheckError(f"macro {name} is not placed in {path}")
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        x, y, orient = placed[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x / units, y / units, x / units + width, y / units + height)
    missing = [port for port in PORTS if port not in boxes]
    if missing:
        raise CheckError(f"{path} lacks the port macros {', '.join(missing)}")
    print(f"top_channels: {len(boxes)} macros, {len(boxes) - len(PORTS)} of them SRAMs")

    # split the ports into columns
    middle = (core_left + core_right) / 2
    columns = {"west": [], "east": []}
    for port in PORTS:
        left, bottom, right, top = boxes[port]
        columns["west" if (left + right) / 2 < middle else "east"].append(port)
    gaps = []
    for side, ports in columns.items():
        if len(ports) != 4:
            raise CheckError(f"the {side} column holds {len(ports)} ports, not 4: {', '.join(ports)}")
        ports.sort(key=lambda port: boxes[port][1])
        for port in ports:
            left, bottom, right, top = boxes[port]
            edge = left - core_left if side == "west" else core_right - right
            gaps.append((f"{port} to the {side} core edge", edge, True))
        gaps.append((f"{ports[0]} to the south core edge", boxes[ports[0]][1] - core_bottom, True))
        for lower, upper in zip(ports, ports[1:]):
            gaps.append((f"{lower} to {upper}", boxes[upper][1] - boxes[lower][3], True))
        gaps.append((f"{ports[-1]} to the north core edge", core_top - boxes[ports[-1]][3], True))

    # judge the channel between each port's core bus edge and the nearest macro of the spine in its row
    for side, ports in columns.items():
        for port in ports:
            left, bottom, right, top = boxes[port]
            facing = [other for name, other in boxes.items() if name not in PORTS
                      and other[1] < top and other[3] > bottom
                      and (other[0] >= right if side == "west" else other[2] <= left)]
            if not facing:
                raise CheckError(f"{port} faces no macro of the spine")
            gap = min(other[0] - right if side == "west" else left - other[2] for other in facing)
            gaps.append((f"{port} to the spine's macros", gap, True))

    # judge the controller strip between the two register files of each bank
    for name, (left, bottom, right, top) in sorted(boxes.items()):
        if not name.endswith("u_ram_high") or name.replace("u_ram_high", "u_ram_low") not in boxes:
            continue
        other = boxes[name.replace("u_ram_high", "u_ram_low")]
        gap = max(other[0] - right, left - other[2])
        gaps.append((f"{name} to its u_ram_low", gap, True))

    # report each SRAM's nearest neighbour
    for name, (left, bottom, right, top) in sorted(boxes.items()):
        if name in PORTS:
            continue
        nearest = min((max(other[0] - right, left - other[2], other[1] - top, bottom - other[3]), other_name)
                      for other_name, other in boxes.items() if other_name != name)
        gaps.append((f"{name} to {nearest[1]}", nearest[0], False))

    failed = []
    for label, gap, judged in gaps:
        verdict = "" if not judged else "FAIL" if gap > arguments.limit or gap < 0 else "pass"
        print(f"top_channels: {label:66} {gap:8.3f} um {verdict}")
        if verdict == "FAIL":
            failed.append(f"{label} is {gap:.3f} um" + (" (overlap)" if gap < 0 else f", over {arguments.limit} um"))
    if failed:
        fail("top_channels", "; ".join(failed))
    print("top_channels: passed")


if __name__ == "__main__":
    main()
