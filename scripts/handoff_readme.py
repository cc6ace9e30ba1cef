#!/usr/bin/env python3
"""README of the hand-off folder"""

import re
import sys
from pathlib import Path

LEVELS = ["afwd_port", "afwd_top"]
MODES = ["func", "shift"]
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}

TITLES = {
    "afwd_port": "the port partition, instantiated eight times in the top",
    "afwd_top": "the top level, with its eight port partitions and 33 SRAMs",
}


def fail(message):
    print(f"handoff_readme: FAIL, {message}")
    sys.exit(1)


def expected_files(level):
    files = {
        f"{level}.gds": "Layout. "
        + ("It holds the port partitions' layout; the SRAMs are empty cells with their LEF pins."
           if level == "afwd_top" else "Standard cells are merged from the kit's GDS."),
        f"{level}.def": "Final placed and routed layout, with fill.",
        f"{level}.v": "Final netlist, without supply pins, tap cells and fill.",
        f"{level}.spef": "Parasitics extracted from the final layout. The kit has one set of extraction rules, so "
        "this one file serves the SS, TT and FF corners.",
        f"{level}.lef": "Abstract, with the pins and the obstructions of every routing layer that the level uses.",
    }
    for mode in MODES:
        for corner, role in CORNERS.items():
            name = f"{level}_{role}" if mode == "func" else f"{level}_{mode}_{role}"
            files[f"{name}.lib"] = (f"Timing model at {corner} in mode {mode} (library {name}), written in a "
                                    "session of that corner alone from the constraints without driving cells.")
            files[f"{level}.{mode}.{corner}.sdc"] = (
                f"Constraints of mode {mode} at {corner}. They source no other file, and each port budget is a "
                "number that already counts the clock arrival at this corner.")
    return files


def table(rows):
    width = max(len(name) for name, _ in rows) + 4
    text_width = max(len(text) for _, text in rows)
    rule = "=" * width + "  " + "=" * text_width
    lines = [rule, f"{'File':<{width}}  What it is", rule]
    lines += [f"{'``' + name + '``':<{width}}  {text}" for name, text in rows]
    lines.append(rule)
    return lines


def main():
    if len(sys.argv) != 2:
        fail("usage: handoff_readme.py HANDOFF_FOLDER")
    folder = Path(sys.argv[1])
    lines = [
        "Astern-FWD hand-off views",
        "=========================",
        "",
        "This file is written by ``scripts/handoff_readme.py`` (``make handoff``). Each folder holds one level from",
        "its final routed database. Times are in ps and capacitances in fF, as in the ASAP7 libraries.",
        "",
        "The port budgets of the working constraints count from the mean clock arrival at the registers of the",
        "level, which differs between corners. Each mode therefore has one SDC for each corner, in which those",
        "budgets are written as numbers. Read each SDC with the Liberty of its own corner and mode.",
        "",
        "Each number keeps the worst setup and hold slack of its port as the working constraints give it on the final",
        "layout. An output's number is taken from the paths that end at it. Where an input's worst path runs straight",
        "to an output, the input's number is moved to the pessimistic side so that both ports keep their worst slack,",
        "and that one path can show more slack than in the working constraints.",
        "",
        "The top's constraints, in both modes, were checked with the port's functional timing models, which the",
        "layout flow and the sign-off read for the top. The port's shift models are supplied as well.",
    ]
    for level in LEVELS:
        path = folder / level
        if not path.is_dir():
            fail(f"{path} is missing")
        files = expected_files(level)
        present = sorted(entry.name for entry in path.iterdir() if entry.is_file())
        missing = sorted(set(files) - set(present))
        unknown = sorted(set(present) - set(files))
        if missing:
            fail(f"{path} lacks {', '.join(missing)}")
        if unknown:
            fail(f"{path} holds files that this README does not describe: {', '.join(unknown)}")
        heading = f"``{level}/``: {TITLES[level]}"
        lines += ["", heading, "-" * len(heading), ""]
        order = sorted(files, key=lambda name: (re.sub(r"\..*$", "", name), name))
        lines += table([(name, files[name]) for name in order])
    (folder / "README.rst").write_text("\n".join(lines) + "\n")
    print(f"handoff_readme: wrote {folder / 'README.rst'}")


if __name__ == "__main__":
    main()
