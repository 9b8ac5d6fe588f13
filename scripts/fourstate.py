#!/usr/bin/env python3
"""Four-state reset simulation in Icarus Verilog: no control output may be X or Z after reset."""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# bench, RTL folders after rtl/common, and the control outputs that the bench probes
LEVELS = {
    "ifw_top": {
        "bench": "fourstate_top_tb",
        "folders": ["flt", "sta", "top"],
        "outputs": [
            "ing0_tready", "ing1_tready", "ing2_tready", "ing3_tready",
            "vrd_tvalid", "vrd_tkeep", "ahb_hreadyout", "ahb_hresp", "irq",
        ],
    },
    "flt_lane": {
        "bench": "fourstate_lane_tb",
        "folders": ["flt"],
        "outputs": ["vrd_valid", "upd_valid", "evt_valid", "rdb_valid"],
    },
    "sta_stats": {
        "bench": "fourstate_stats_tb",
        "folders": ["sta"],
        "outputs": ["upd_credit", "rdb_valid", "irq"],
    },
}

# A probe that saw fewer samples than this did not see the run.
MIN_CHECKS = 100

# Icarus makes such a process sensitive to the whole vector, which costs
# events but does not change results. Path delays of the cell models are
# not used, since the netlist runs without delays.
TOLERATED_COMPILE = [
    re.compile(r"sorry: constant selects in always_\* processes are not fully supported"),
    re.compile(r"cells/asap7sc7p5t_SEQ_\w+\.v:\d+: sorry: ifnone with an edge-sensitive path is not supported"),
]

PROBE_LINE = re.compile(r"FOURSTATE PROBE (\S+) checks=(\d+) unknown=(\d+)$")
UNKNOWN_LINE = re.compile(r"FOURSTATE UNKNOWN (\S+) value=(\S+) time=([0-9.]+) ns$")
FINISH_LINE = re.compile(r"\S+:\d+: \$finish called at \d+ \(\S+\)$")


class CheckFailed(Exception):
    pass


def shown(path):
    return os.path.relpath(path)


def rtl_sources(level, rtl_root):
    common = rtl_root / "common"
    package = common / "ifw_pkg.sv"
    sources = [package]
    sources += sorted(path for path in common.glob("*.sv") if path != package)
    for folder in LEVELS[level]["folders"]:
        found = sorted((rtl_root / folder).glob("*.sv"))
        if not found:
            raise CheckFailed(f"no RTL in {shown(rtl_root / folder)}")
        sources += found
    sources += sorted((ROOT / "tb" / "cells").glob("*.sv"))
    return sources


def cell_models(work):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckFailed("FLOW_HOME is not set, so the ASAP7 cell models cannot be found")
    kit = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    originals = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v"))
    if not originals:
        raise CheckFailed(f"no ASAP7 cell models in {kit}")

    # A routed netlist also names the tap, fill and decap cells, which have
    # no ports; the kit's empty modules stand for them.
    physical = kit / "empty.v"
    if not physical.is_file():
        raise CheckFailed(f"no empty models of the physical cells in {kit}")
    originals.append(physical)

    # The kit ships its Verilog models for RVT only. The logic of a cell
    # does not depend on its threshold voltage, so the LVT names of the
    # netlist are mapped onto them.
    copies = work / "cells"
    copies.mkdir(parents=True, exist_ok=True)
    models = []
    for original in originals:
        text = original.read_text().replace("_ASAP7_75t_R", "_ASAP7_75t_L")
        copy = copies / original.name.replace("_RVT_", "_LVT_").replace("empty.v", "physical_cells_LVT.v")
        copy.write_text(text)
        models.append(copy)
    return models


def check_tools():
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckFailed(f"{tool} is not on PATH")

    # The accepted compile messages are worded as Icarus Verilog 13 words them.
    banner = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    match = re.match(r"Icarus Verilog version (\d+)\.", banner[0] if banner else "")
    if not match or int(match.group(1)) < 13:
        found = banner[0] if banner else "no version banner"
        raise CheckFailed(f"Icarus Verilog 13 or later is needed, {shutil.which('iverilog')} gives: {found}")


def run_tool(command, log, timeout):
    # iverilog runs its preprocessor and compiler as children, so the
    # whole process group is stopped at the time-out.
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckFailed(f"{command[0]} did not finish within {timeout} s, see {shown(log)}")


def compile_bench(level, sources, work, timeout):
    bench = LEVELS[level]["bench"]
    files = list(sources)
    files += sorted((ROOT / "tb" / "macros").glob("*.sv"))
    files += [ROOT / "tb" / "fourstate_probe.sv", ROOT / "tb" / f"{bench}.sv"]
    for path in files:
        if not path.is_file():
            raise CheckFailed(f"missing source {shown(path)}")

    image = work / "sim.vvp"
    log = work / "compile.log"
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", bench, "-o", str(image)]
    command += [str(path) for path in files]
    (work / "compile.cmd").write_text(" ".join(command) + "\n")
    status = run_tool(command, log, timeout)

    messages = [line for line in log.read_text().splitlines() if line.strip()]
    untolerated = [line for line in messages if not any(pattern.search(line) for pattern in TOLERATED_COMPILE)]
    if status != 0:
        first = untolerated[0] if untolerated else f"exit status {status}"
        raise CheckFailed(f"compile failed: {first}")
    if untolerated:
        raise CheckFailed(f"compile message not understood: {untolerated[0]}")
    if not image.is_file():
        raise CheckFailed(f"compile wrote no {image.name}")
    return image


def simulate(level, image, work, timeout):
    log = work / "sim.log"
    status = run_tool(["vvp", "-n", str(image)], log, timeout)
    lines = log.read_text().splitlines()

    probes = {}
    unknowns = []
    errors = []
    ends = 0
    for line in lines:
        line = line.rstrip()
        if not line:
            continue
        if line == "FOURSTATE END":
            ends += 1
        elif match := PROBE_LINE.match(line):
            probes[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif match := UNKNOWN_LINE.match(line):
            unknowns.append((float(match.group(3)), match.group(1), match.group(2)))
        elif line.startswith("FOURSTATE ERROR"):
            errors.append(line)
        elif FINISH_LINE.match(line):
            pass
        else:
            raise CheckFailed(f"unexpected simulator output: {line}, see {shown(log)}")

    if status != 0:
        raise CheckFailed(f"vvp exit status {status}, see {shown(log)}")

    total_unknown = sum(unknown for _, unknown in probes.values())
    if unknowns:
        moment, name, value = min(unknowns, key=lambda unknown: unknown[0])
        raise CheckFailed(f"{name}={value} at {moment:.3f} ns, first of {total_unknown} unknown samples, see {shown(log)}")
    if errors:
        raise CheckFailed(f"{errors[0][len('FOURSTATE ERROR '):]}, see {shown(log)}")
    if ends != 1:
        raise CheckFailed(f"no end-of-run marker, see {shown(log)}")

    expected = LEVELS[level]["outputs"]
    for name in expected:
        if name not in probes:
            raise CheckFailed(f"no probe result for {name}, see {shown(log)}")
        if probes[name][0] < MIN_CHECKS:
            raise CheckFailed(f"{name} was checked only {probes[name][0]} times, see {shown(log)}")
        if probes[name][1] != 0:
            raise CheckFailed(f"{name} had {probes[name][1]} unknown samples without a report line, see {shown(log)}")
    extra = sorted(set(probes) - set(expected))
    if extra:
        raise CheckFailed(f"probe {extra[0]} is not a listed control output, see {shown(log)}")

    checks = sum(count for count, _ in probes.values())
    return f"{len(expected)} control outputs, {checks} checks, none unknown"


def check_level(level, args):
    if args.netlist:
        mode = "netlist " + " ".join(shown(netlist) for netlist in args.netlist)
    elif args.rtl != ROOT / "rtl":
        mode = f"rtl {shown(args.rtl)}"
    else:
        mode = "rtl"
    work = args.work / (f"{level}-netlist" if args.netlist else level)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    start = time.monotonic()
    try:
        check_tools()
        if args.netlist:
            for netlist in args.netlist:
                if not netlist.is_file():
                    raise CheckFailed(f"no netlist {shown(netlist)}")
            sources = [args.rtl / "common" / "ifw_pkg.sv"] + cell_models(work) + args.netlist
        else:
            sources = rtl_sources(level, args.rtl)
        image = compile_bench(level, sources, work, args.timeout)
        summary = simulate(level, image, work, args.timeout)
    except CheckFailed as failure:
        print(f"FAIL  {level} ({mode}): {failure}")
        return False
    print(f"PASS  {level} ({mode}): {summary}, {time.monotonic() - start:.1f} s")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=[*LEVELS, "all"], default="all")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "fourstate")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL tree to simulate, for example a patched copy")
    parser.add_argument("--netlist", type=Path, nargs="+", help="gate-level netlist of the level, simulated instead of its RTL, with those of its partitions")
    parser.add_argument("--timeout", type=int, default=120, help="limit in seconds for each compile and each run")
    args = parser.parse_args()

    if args.netlist and args.level == "all":
        parser.error("--netlist needs one --level")
    args.work = args.work.absolute()
    args.rtl = args.rtl.absolute()
    if args.netlist:
        args.netlist = [netlist.absolute() for netlist in args.netlist]

    levels = list(LEVELS) if args.level == "all" else [args.level]
    results = [check_level(level, args) for level in levels]
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
