#!/usr/bin/env python3
"""Scan flush of a laid-out netlist"""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
KIT_SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
WINDOW = 128

# pins held in shift, by level
LEVELS = {
    "afwd_port": {
        "chains": 4,
        "scan_clocks": {"core_clk", "core_clk_aon", "pcs_rx_clk", "pcs_tx_clk"},
        "stopped_clocks": set(),
    },
    "afwd_top": {
        "chains": 40,
        "scan_clocks": {"scan_clk"},
        "stopped_clocks": {"core_clk", "pclk"} | {f"pcs_{side}_clk_{port}" for side in ("rx", "tx") for port in range(8)},
    },
}


class FlushError(Exception):
    pass


def say(text):
    print(f"scan flush: {text}", flush=True)


def read_report(path):
    """Chain lengths from the stitch report"""
    if not Path(path).is_file():
        raise FlushError(f"no chain report {path}")
    chains = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain (\d+) length (\d+) first (\S+) last (\S+)", line)
        if match:
            chains[int(match.group(1))] = int(match.group(2))
    if not chains:
        raise FlushError(f"no chain found in {path}")
    return chains


def read_pins(netlist, module):
    """Pin declarations of one module of a netlist: (direction, width, name)"""
    pins = []
    inside = False
    with open(netlist) as text:
        for line in text:
            if not inside:
                inside = re.match(rf"\s*module\s+{module}\s*\(", line) is not None
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;", line)
            if match:
                width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
                pins.append((match.group(1), width, match.group(4)))
            elif re.match(r"\s*(wire|endmodule|[A-Za-z]\w*\s+\\?\S+\s*\()", line) and pins:
                break
    if not pins:
        raise FlushError(f"no module {module} with pins in {netlist}")
    return pins


def copy_netlist(source, target):
    """Copy a netlist with every threshold flavour mapped to the kit's RVT models, which share their function"""
    if not Path(source).is_file():
        raise FlushError(f"no netlist {source}")
    text = Path(source).read_text()
    Path(target).write_text(re.sub(r"\b(\w+_ASAP7_75t)_(?:SL|L)\b", r"\1_R", text))


def write_instance(path, level, pins):
    settings = LEVELS[level]
    lines = [f"  {level} dut ("]
    connections = []
    for direction, width, name in pins:
        if direction == "output":
            value = "scan_out" if name == "scan_out" else ""
        elif name == "scan_in":
            value = "scan_in"
        elif name in settings["scan_clocks"]:
            value = "scan_clk"
        elif name in settings["stopped_clocks"]:
            value = "1'b0"
        elif name == "scan_en":
            value = "scan_en"
        elif name == "test_mode" or name.endswith("rst_n") or re.search(r"rst_n_\d+$", name) \
                or name == "presetn":
            value = "1'b1" if width == 1 else "'1"
        else:
            value = "'0"
        connections.append(f"    .{name} ({value})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    Path(path).write_text("\n".join(lines) + "\n")


def make_patterns(chains, cycles):
    """Runs of 0s and 1s, then pseudo-random bits with a long run every 1000 bits, a different stream each chain"""
    patterns = {}
    for chain in range(chains):
        draw = random.Random(1000 + chain)
        bits = ["0"] * 40 + ["1"] * 40
        while len(bits) < cycles:
            if len(bits) % 1000 < 1:
                bits += [str(draw.getrandbits(1))] * 48
            bits.append(str(draw.getrandbits(1)))
        patterns[chain] = "".join(bits[:cycles])
    return patterns


def echo_progress(log, position):
    with open(log) as text:
        text.seek(position)
        for line in text:
            if line.startswith("scan flush:"):
                print(line.rstrip(), flush=True)
        return text.tell()


def run(command, log, timeout, label):
    say(f"{label}: {' '.join(shlex.quote(part) for part in command)[:200]}")
    start = time.time()
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                       start_new_session=True)
        except OSError as error:
            raise FlushError(f"{label} cannot start: {error}")
    position = 0
    while process.poll() is None:
        if time.time() - start > timeout:
            os.killpg(process.pid, 9)
            process.wait()
            raise FlushError(f"{label} timed out after {timeout} s, see {log}")
        time.sleep(2)
        position = echo_progress(log, position)
    echo_progress(log, position)
    if process.returncode != 0:
        print("\n".join(Path(log).read_text().splitlines()[-15:]))
        raise FlushError(f"{label} failed with exit code {process.returncode}, see {log}")
    say(f"{label} took {time.time() - start:.0f} s")


def measure(chain, observed, pattern):
    """Length and inversion of one chain, found by matching scan_out against the pattern shifted in

    The match must hold from the cycle in which the chain is first filled to the end, so an unknown value on
    scan_out after that cycle fails the chain.
    """
    cycles = len(pattern)
    inverted = pattern.translate(str.maketrans("01", "10"))
    tail = observed[-WINDOW:]
    if re.search(r"[^01]", tail):
        return None, None, f"chain {chain}: unknown value on scan_out in the last {WINDOW} cycles"
    for polarity, stream in ((0, pattern), (1, inverted)):
        start = stream.find(tail)
        while start >= 0:
            delay = cycles - WINDOW - start
            if observed[delay:] == stream[:cycles - delay]:
                return delay + 1, polarity, None
            start = stream.find(tail, start + 1)
    unknown = re.search(r"[^01]", observed)
    where = f", first unknown value at cycle {unknown.start()}" if unknown else ""
    return None, None, f"chain {chain}: scan_out does not follow scan_in at any length{where}"


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="chain report of the level")
    parser.add_argument("--port-netlist", help="port netlist for each port copy of the top")
    parser.add_argument("--port-report", help="chain report of the port, for the top's port chains")
    parser.add_argument("--simulator", default="verilator", choices=["verilator", "four-state"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=int, default=200)
    parser.add_argument("--build-timeout", type=int, default=3600)
    parser.add_argument("--run-timeout", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--scan-en-low-at", type=int, help="drop scan_en at this cycle, a bad input")
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    level = arguments.level
    chain_count = LEVELS[level]["chains"]
    started = time.time()

    # expected chains
    expected = read_report(arguments.report)
    if level == "afwd_top":
        if not arguments.port_report:
            raise FlushError("the top needs --port-report")
        port_lengths = read_report(arguments.port_report)
        for port in range(8):
            for chain, length in port_lengths.items():
                expected[4 * port + chain] = length
    missing = sorted(set(range(chain_count)) - set(expected))
    if missing:
        raise FlushError(f"no length in the reports for chains {missing}")
    say(f"{level}: {chain_count} chains from {min(expected.values())} to {max(expected.values())} flops")

    # netlists and bench sources
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    sources = [str(kit / name) for name in KIT_MODELS]
    for source in sources + [str(kit / KIT_SEQUENTIAL)]:
        if not Path(source).is_file():
            raise FlushError(f"no cell models {source}")
    if arguments.simulator == "verilator":
        sources.append(str(ROOT / "tb/scan/scan_cells.v"))
    else:
        sources.append(str(kit / KIT_SEQUENTIAL))
    netlist = out / f"{level}.v"
    copy_netlist(arguments.netlist, netlist)
    sources.append(str(netlist))
    if level == "afwd_top":
        sources += [str(ROOT / "rtl/macros/fakeram7_128x64.sv"), str(ROOT / "rtl/macros/fakeregfile_128x64.sv")]
        if not arguments.port_netlist:
            raise FlushError("the top needs --port-netlist")
        copy_netlist(arguments.port_netlist, out / "afwd_port.v")
        sources.append(str(out / "afwd_port.v"))
    write_instance(out / "scan_flush_dut.svh", level, read_pins(netlist, level))
    sources.append(str(ROOT / "tb/scan/scan_flush_tb.sv"))

    # pattern
    cycles = 2 * max(expected.values()) + arguments.margin
    patterns = make_patterns(chain_count, cycles)
    with open(out / "pattern.mem", "w") as memory:
        for cycle in range(cycles):
            memory.write("".join(patterns[chain][cycle] for chain in reversed(range(chain_count))) + "\n")
    result = out / "scan_out.txt"
    if result.exists():
        result.unlink()
    plusargs = [f"+pattern={out / 'pattern.mem'}", f"+cycles={cycles}", f"+out={result}"]
    if arguments.scan_en_low_at is not None:
        plusargs.append(f"+scan_en_low_at={arguments.scan_en_low_at}")
    say(f"pattern of {cycles} cycles: twice the longest chain and {arguments.margin} more")

    # build and run
    defines = [f"+define+SCAN_CHAINS={chain_count}", f"+incdir+{out}"]
    if arguments.simulator == "verilator":
        verilator = shlex.split(os.environ.get("VERILATOR", "verilator"))
        build = verilator + ["--binary", "--timing", "-j", str(arguments.threads), "--top-module", "scan_flush_tb",
                             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
                             "--x-assign", "unique", "--x-initial", "unique",
                             "--output-split", "20000", "--output-split-cfuncs", "2000",
                             "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
                             "--Mdir", str(out / "verilator"), "-o", "scan_flush_tb"] + defines + sources
        run(build, out / "build.log", arguments.build_timeout, "Verilator build")
        run([str(out / "verilator/scan_flush_tb"), "+verilator+rand+reset+2", "+verilator+seed+1"] + plusargs,
            out / "run.log", arguments.run_timeout, "Verilator run")
    else:
        simulator = os.environ.get("SIM")
        if not simulator:
            raise FlushError("SIM names no four-state simulator")
        command = shlex.split(simulator) + defines + sources + ["--top", "scan_flush_tb"] + plusargs
        run(command, out / "run.log", arguments.build_timeout + arguments.run_timeout, "four-state run")

    # compare every chain
    if not result.is_file():
        raise FlushError(f"the bench wrote no {result}")
    lines = result.read_text().split()
    if len(lines) != cycles or any(len(line) != chain_count for line in lines):
        raise FlushError(f"{result} holds {len(lines)} lines, {cycles} lines of {chain_count} bits expected")
    failures = []
    rows = []
    for chain in range(chain_count):
        observed = "".join(line[chain_count - 1 - chain] for line in lines).lower()
        length, polarity, problem = measure(chain, observed, patterns[chain])
        want = expected[chain]
        if problem is None and length != want:
            problem = f"chain {chain}: length {length} differs from the report ({want})"
        elif problem is None and polarity != want % 2:
            problem = f"chain {chain}: {'inverting' if polarity else 'non-inverting'} where {want} QN stages " \
                      f"give {'an inverting' if want % 2 else 'a non-inverting'} chain"
        status = "FAIL" if problem else "pass"
        rows.append(f"{chain:5d} {want:7d} {length if length else '-':>8} "
                    f"{('inverting' if polarity else 'plain') if polarity is not None else '-':>10}  {status}")
        if problem:
            failures.append(problem)
            say(problem)
    table = ["chain  report measured   polarity  result"] + rows
    (out / "chains.txt").write_text("\n".join(table) + "\n")
    print("\n".join(table), flush=True)
    say(f"{level}: {chain_count - len(failures)} chains passed, {len(failures)} failed, "
        f"{cycles} cycles, {time.time() - started:.0f} s in all")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except FlushError as error:
        say(f"cannot run: {error}")
        sys.exit(2)
