#!/usr/bin/env python3
"""Cell shares and wire layers of the layouts"""

import argparse
import re
import sys
from pathlib import Path

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
MACROS = {"afwd_port", "fakeram7_128x64", "fakeregfile_128x64"}
LAYER_ORDER = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8",
               "M9", "V9", "Pad"]


class CheckError(Exception):
    pass


def fail(check, message):
    print(f"{check}: FAIL, {message}")
    sys.exit(1)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    return path.read_text()


def section(text, name, path):
    """Lines of one DEF section, checked against the count in its header"""
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path} has no {name} section")
    return int(match.group(1)), match.group(2)


def components(path):
    """(name, master) of every component of a DEF"""
    text = read_text(path)
    count, body = section(text, "COMPONENTS", path)
    found = re.findall(r"^\s*- (\S+) (\S+)", body, re.M)
    if len(found) != count:
        raise CheckError(f"{path} declares {count} components and lists {len(found)}")
    return found


def lef_sizes(paths):
    """Width and height of every macro and site of the LEFs"""
    sizes = {}
    for path in paths:
        text = read_text(path)
        for kind, name, body in re.findall(r"^(MACRO|SITE) (\S+)\n(.*?)^END \2", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def area_of(masters, sizes, where):
    missing = sorted({master for master in masters if master not in sizes})
    if missing:
        raise CheckError(f"no LEF size for {', '.join(missing[:3])} in {where}")
    return sum(sizes[master][0] * sizes[master][1] for master in masters)


def vt_counts(path):
    """SLVT and all standard cells of one level, fill, taps, decaps and macros left out"""
    slvt = total = 0
    for name, master in components(path):
        if PHYSICAL_CELL.match(master) or master in MACROS:
            continue
        flavor = STANDARD_CELL.search(master)
        if not flavor:
            raise CheckError(f"{name} in {path} has an unknown master {master}")
        total += 1
        slvt += flavor.group(1) == "SL"
    if not total:
        raise CheckError(f"{path} has no standard cells")
    return slvt, total


def run_vt(arguments):
    limit = arguments.limit
    port_slvt, port_total = vt_counts(arguments.port_def)
    top_slvt, top_total = vt_counts(arguments.top_def)
    chip_slvt = top_slvt + 8 * port_slvt
    chip_total = top_total + 8 * port_total
    failed = []
    for level, slvt, total in (("afwd_port", port_slvt, port_total), ("afwd_top", top_slvt, top_total),
                               ("chip", chip_slvt, chip_total)):
        share = 100.0 * slvt / total
        verdict = "pass" if share <= limit else "FAIL"
        print(f"slvt_share: {level:9} {slvt:7} SLVT of {total:7} cells, {share:5.1f}% (at most {limit}%) {verdict}")
        if share > limit:
            failed.append(f"{level} has {share:.1f}% SLVT cells")
    if failed:
        fail("slvt_share", "; ".join(failed))
    print("slvt_share: passed")


def row_area(text, sizes, path):
    """Core area as the sum of the rows' sites"""
    rows = re.findall(r"^ROW \S+ (\S+) \S+ \S+ \S+ DO (\d+) BY (\d+)", text, re.M)
    if not rows:
        raise CheckError(f"{path} has no rows")
    return sum(int(across) * int(up) * sizes[site][0] * sizes[site][1] for site, across, up in rows)


def netlist_masters(path):
    """Masters of the cells in a structural netlist"""
    text = read_text(path)
    masters = re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\(", text, re.M)
    if not masters:
        raise CheckError(f"{path} has no standard cells")
    return masters


def run_utilization(arguments):
    sizes = lef_sizes(arguments.lef)
    target, tolerance = arguments.target, arguments.tolerance
    text = read_text(arguments.final_def)
    core = row_area(text, sizes, arguments.final_def)

    # work out the floorplan figure
    # The flow sizes the core with every flop at the size of its scan twin, because the swap follows the floorplan.
    masters = netlist_masters(arguments.netlist)
    synthesized = area_of(masters, sizes, arguments.netlist)
    scan_ready = area_of([SCAN_TWIN.sub(r"SDFHx\1_ASAP7_75t_\2", master) for master in masters], sizes,
                         arguments.netlist)
    placed = components(arguments.final_def)
    taps = area_of([master for name, master in placed if master.startswith("TAPCELL")], sizes, arguments.final_def)
    planned = 100.0 * (scan_ready + taps) / core
    print(f"port_utilization: core {core:.1f} um2 from the rows of {arguments.final_def}")
    print(f"port_utilization: synthesized {synthesized:.1f} um2, {100.0 * synthesized / core:.2f}% of the core")
    print(f"port_utilization: floorplan {scan_ready:.1f} um2 with scan flops and {taps:.1f} um2 of taps, {planned:.2f}% "
          f"(target {target}% within {tolerance} point)")
    failed = []
    if abs(planned - target) > tolerance:
        failed.append(f"floorplan utilization {planned:.2f}% is not {target}% within {tolerance} point")
    if arguments.flow_report:
        reported = re.search(r"^utilization_pct ([\d.]+)", read_text(arguments.flow_report), re.M)
        if not reported:
            raise CheckError(f"{arguments.flow_report} has no utilization_pct line")
        print(f"port_utilization: the flow's floorplan report gives {reported.group(1)}%")
        if abs(float(reported.group(1)) - planned) > 0.1:
            failed.append(f"the flow's floorplan figure {reported.group(1)}% differs from {planned:.2f}%, "
                          f"so the layout is not the one that was floorplanned")

    # measure the routed figure
    placed = [master for name, master in placed if not master.startswith(("FILLER", "TAPCELL"))]
    routed = 100.0 * area_of(placed, sizes, arguments.final_def) / core
    print(f"port_utilization: routed {routed:.2f}% ({len(placed)} cells without fill and taps)")

    failed += layer_faults(text, arguments.final_def, arguments.top_layer, lef_paths=arguments.lef)
    if failed:
        fail("port_utilization", "; ".join(failed))
    print("port_utilization: passed")


def via_layers(lef_paths, def_text):
    """Layers of each via that the tech LEF or the DEF defines"""
    layers = {}
    texts = [read_text(path) for path in lef_paths]
    for text in texts:
        for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.S | re.M):
            layers[name] = set(re.findall(r"^\s*LAYER (\S+)", body, re.M))
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", def_text, re.S | re.M)
    if match:
        for name, body in re.findall(r"^\s*- (\S+)(.*?);", match.group(1), re.S | re.M):
            found = set(re.findall(r"\+ RECT (\S+)", body))
            rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
            if rule:
                found |= set(rule.groups())
            layers[name] = found
    return layers


def layer_faults(text, path, top_layer, lef_paths):
    """Wires, patches and vias of NETS and SPECIALNETS above the top layer"""
    if top_layer not in LAYER_ORDER:
        raise CheckError(f"unknown layer {top_layer}")
    allowed = set(LAYER_ORDER[:LAYER_ORDER.index(top_layer) + 1])
    vias = via_layers(lef_paths, text)
    used = {}
    for name in ("NETS", "SPECIALNETS"):
        count, body = section(text, name, path)
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+|RECT|POLYGON) (M\d|Pad)\b", body):
            used[layer] = used.get(layer, 0) + 1
        unknown = set()
        for via in re.findall(r"\) ([A-Za-z_][\w\[\]]*)\s*(?:\n|;| DO )", body):
            if via not in vias:
                unknown.add(via)
                continue
            for layer in vias[via]:
                used[layer] = used.get(layer, 0) + 1
        if unknown:
            raise CheckError(f"{path} uses vias with no definition: {', '.join(sorted(unknown)[:3])}")
    print(f"layers: {path} has shapes on {', '.join(sorted(used, key=LAYER_ORDER.index))}")
    above = sorted((layer for layer in used if layer not in allowed), key=LAYER_ORDER.index)
    return [f"{used[layer]} shapes on {layer} above {top_layer} in {path}" for layer in above]


def run_layers(arguments):
    text = read_text(arguments.def_file)
    faults = layer_faults(text, arguments.def_file, arguments.top_layer, lef_paths=arguments.lef)
    if faults:
        fail("layers", "; ".join(faults))
    print(f"layers: every shape is on {arguments.top_layer} or below")


def run_size(arguments):
    port_cells = vt_counts(arguments.port_def)[1]
    top_cells = vt_counts(arguments.top_def)[1]
    top = components(arguments.top_def)
    ports = sum(1 for name, master in top if master == "afwd_port")
    memories = sum(1 for name, master in top if master in ("fakeram7_128x64", "fakeregfile_128x64"))
    if ports != 8:
        raise CheckError(f"{arguments.top_def} places {ports} afwd_port instances, not 8")
    total = top_cells + ports * port_cells
    over = 100.0 * (total - arguments.limit) / arguments.limit
    print(f"block_size: afwd_port {port_cells} cells as placed, eight of them {ports * port_cells}")
    print(f"block_size: afwd_top {top_cells} cells of its own as placed, {memories} SRAMs")
    print(f"block_size: {total} cells in all, {over:+.1f}% against {arguments.limit}")
    if memories != arguments.memories:
        fail("block_size", f"{memories} SRAMs are placed, not {arguments.memories}")
    if total > arguments.limit:
        fail("block_size", f"{total} cells are placed, over {arguments.limit}")
    print("block_size: passed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    vt = commands.add_parser("vt", help="share of SLVT cells at each level and over the chip")
    vt.add_argument("--port-def", required=True)
    vt.add_argument("--top-def", required=True)
    vt.add_argument("--limit", type=float, default=25.0)
    vt.set_defaults(run=run_vt)
    utilization = commands.add_parser("utilization", help="planned and routed utilization of the port")
    utilization.add_argument("--netlist", required=True)
    utilization.add_argument("--final-def", required=True)
    utilization.add_argument("--lef", nargs="+", required=True)
    utilization.add_argument("--flow-report")
    utilization.add_argument("--target", type=float, default=58.0)
    utilization.add_argument("--tolerance", type=float, default=1.0)
    utilization.add_argument("--top-layer", default="M6")
    utilization.set_defaults(run=run_utilization)
    layers = commands.add_parser("layers", help="no shape above a layer")
    layers.add_argument("def_file")
    layers.add_argument("--lef", nargs="+", required=True)
    layers.add_argument("--top-layer", required=True)
    layers.set_defaults(run=run_layers)
    size = commands.add_parser("size", help="standard cells of the whole block as placed")
    size.add_argument("--port-def", required=True)
    size.add_argument("--top-def", required=True)
    size.add_argument("--limit", type=int, default=220000)
    size.add_argument("--memories", type=int, default=33)
    size.set_defaults(run=run_size)
    arguments = parser.parse_args()
    check = {"vt": "slvt_share", "utilization": "port_utilization", "layers": "layers", "size": "block_size"}[arguments.command]
    try:
        arguments.run(arguments)
    except CheckError as error:
        fail(check, str(error))
    except Exception as error:
        fail(check, f"stopped: {type(error).__name__}: {error}")


if __name__ == "__main__":
    main()
