#!/usr/bin/env python3
"""Flat timing of ifw_top and its partitions in OpenSTA, every mode at the slow and fast corners."""

import argparse
import concurrent.futures
import gzip
import math
import os
import re
import subprocess
import sys
from pathlib import Path

TOP = "ifw_top"
BLOCKS = ["flt_lane", "sta_stats"]
MODES = ["func", "shift"]
FIGURES = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
           "unannotated_drivers", "unloaded_unannotated_drivers", "partially_unannotated_drivers"]
SRAM_NAMES = ["fakeram_256x128", "fakeram7_64x256", "fakeram_256x64"]


def pairs(values, what):
    found = {}
    for value in values:
        key, sep, path = value.partition("=")
        if not sep or not key or not path:
            sys.exit(f"flat_timing: {what} takes KEY=PATH, not {value}")
        found[key] = path
    return found


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff-dir", default="build/signoff",
                        help="where each level's sign-off run left layout/final.v and parasitics/CORNER.spef")
    parser.add_argument("--slow", default="SS", help="name of the slow corner's SPEF file")
    parser.add_argument("--fast", default="FF", help="name of the fast corner's SPEF file")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH",
                        help="a level's netlist in place of its sign-off run's")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL:CORNER=PATH",
                        help="a level's SPEF in place of its sign-off run's, CORNER being slow or fast")
    parser.add_argument("--libs-slow", default=os.environ.get("LIBS_SS", ""), help="standard-cell Liberty, slow corner")
    parser.add_argument("--libs-fast", default=os.environ.get("LIBS_FF", ""), help="standard-cell Liberty, fast corner")
    parser.add_argument("--sram-libs", default=os.environ.get("SRAM_LIBS", ""), help="the SRAMs' typical Liberty")
    parser.add_argument("--sdc", default=f"constraints/{TOP}.sdc")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=3, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    parser.add_argument("--no-spef", action="store_true",
                        help="smoke run of the script without parasitics; it never passes")
    return parser.parse_args()


def mended(path, out):
    """The Liberty file, or a copy of it with the clock gates' falling arc unconditional."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as stream:
        text = stream.read()
    # With its condition on ENA and SE, OpenSTA passes no rising edge through
    # a clock gate that is held open, and the registers behind it go
    # unclocked. Sign-off reads the kit's files with the same change.
    text, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1", text)
    if not count:
        return path
    copy = Path(out) / "liberty" / Path(path).name.removesuffix(".gz")
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)
    return str(copy)


def inputs(args):
    """The sessions' settings, and every input that is missing."""
    netlists = {level: f"{args.signoff_dir}/{level}/layout/final.v" for level in [TOP] + BLOCKS}
    netlists.update(pairs(args.netlist, "--netlist"))
    corners = {"slow": args.slow, "fast": args.fast}
    spefs = {(level, role): f"{args.signoff_dir}/{level}/parasitics/{name}.spef"
             for level in netlists for role, name in corners.items()}
    for key, path in pairs(args.spef, "--spef").items():
        level, _, role = key.partition(":")
        if (level, role) not in spefs:
            sys.exit(f"flat_timing: --spef names LEVEL:slow or LEVEL:fast of {', '.join(netlists)}, not {key}")
        spefs[(level, role)] = path
    srams = args.sram_libs.split()
    if sorted(Path(path).stem for path in srams) != sorted(SRAM_NAMES):
        sys.exit(f"flat_timing: --sram-libs names the Liberty of {', '.join(SRAM_NAMES)}, or run through make")
    libs = {"slow": args.libs_slow.split(), "fast": args.libs_fast.split()}
    for role, files in libs.items():
        if not files:
            sys.exit(f"flat_timing: no standard-cell Liberty for the {role} corner; give --libs-{role} or run through make")
        files.extend(srams)

    needed = list(netlists.values()) + [args.sdc] + libs["slow"] + libs["fast"]
    if not args.no_spef:
        needed += list(spefs.values())
    missing = [path for path in dict.fromkeys(needed) if not os.path.isfile(path)]
    if not missing:
        libs = {role: [mended(path, args.out) for path in files] for role, files in libs.items()}
    return netlists, spefs, libs, missing


def session(args, netlists, spefs, libs, mode, role):
    stem = Path(args.out) / f"{mode}_{role}"
    for suffix in (".figures", ".paths", ".unannotated", ".log"):
        stem.with_suffix(suffix).unlink(missing_ok=True)
    env = dict(os.environ,
               FLAT_MODE=mode, FLAT_CORNER=role, FLAT_OUT=str(stem), FLAT_TOP=TOP, FLAT_SDC=args.sdc,
               FLAT_LIBS=" ".join(libs[role]), FLAT_NETLISTS=" ".join(netlists.values()),
               FLAT_SPEF_TOP=spefs[(TOP, role)],
               FLAT_SPEF_BLOCKS=" ".join(f"{level} {spefs[(level, role)]}" for level in BLOCKS),
               FLAT_NO_SPEF="1" if args.no_spef else "0")
    env.pop("SIGNOFF_MODE", None)
    env.pop("SDC_VIEWS", None)
    script = Path(__file__).with_name("flat_timing.tcl")
    command = [args.sta, "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)]
    problems = []
    try:
        with open(stem.with_suffix(".log"), "w") as log:
            code = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        code = None
        problems.append(f"timed out after {args.timeout} s")
    except OSError as error:
        code = None
        problems.append(f"{args.sta} did not start: {error}")
    text = stem.with_suffix(".log").read_text(errors="replace") if stem.with_suffix(".log").exists() else ""
    if code not in (0, None):
        errors = re.findall(r"^(?:Error.*|.*missing input.*|.*failed.*)$", text, re.M)
        problems.append(f"{args.sta} exited with {code}: " + (errors[-1] if errors else "see the log"))
    figures = {}
    if stem.with_suffix(".figures").exists():
        for line in stem.with_suffix(".figures").read_text().splitlines():
            match = re.fullmatch(r"(\w+) (-?[\d.]+(?:e[+-]?\d+)?)", line.strip())
            if not match or match[1] not in FIGURES:
                problems.append(f"unparsed figure line: {line!r}")
                continue
            figures[match[1]] = float(match[2])
    missed = [name for name in FIGURES if name not in figures]
    if missed:
        problems.append("missing figures: " + ", ".join(missed))
    return {"mode": mode, "corner": role, "figures": figures, "problems": problems, "stem": stem}


def judge(result, smoke):
    """Timing and annotation misses of one session."""
    misses = []
    figures = result["figures"]
    for check in ("setup", "hold"):
        slack = figures.get(f"{check}_wns_ps")
        if slack is None:
            continue
        # OpenSTA gives about 1e42 where no path is constrained.
        if not math.isfinite(slack) or abs(slack) > 1e30:
            misses.append(f"no constrained {check} path")
        elif slack < 0:
            misses.append(f"{check} slack {slack:.1f} ps")
    if not smoke:
        for name in ("unannotated_drivers", "partially_unannotated_drivers"):
            if figures.get(name, 0) > 0:
                misses.append(f"{figures[name]:.0f} {name.replace('_', ' ')}")
    return misses


def shown(value, integer=False):
    if value is None:
        return "-"
    if abs(value) > 1e30:
        return "no path"
    return f"{value:.0f}" if integer else f"{value:.1f}"


def main():
    args = arguments()
    modes = [mode for mode in args.modes.split(",") if mode]
    if not modes or any(mode not in MODES for mode in modes):
        sys.exit(f"flat_timing: --modes takes some of {', '.join(MODES)}")
    Path(args.out).mkdir(parents=True, exist_ok=True)
    netlists, spefs, libs, missing = inputs(args)
    lines = []
    if args.no_spef:
        lines += ["SMOKE RUN WITHOUT PARASITICS: wires carry no parasitics and nothing here is a sign-off result.", ""]
    lines.append(f"netlists: {', '.join(netlists.values())}")
    if not args.no_spef:
        lines.append(f"parasitics: slow {args.slow}, fast {args.fast}, each partition instance read with -path")
    lines += [f"constraints: {args.sdc} only, modes {', '.join(modes)}",
              "The partitions' own constraints are not read. The top's set the 5% derates, the uncertainty and the",
              "port budgets for the whole design. The SRAMs' 10% derate, set only in the partitions' constraints,",
              "is repeated here, because the SRAMs have only a typical view. The mean clock arrival that the port",
              "budgets count from is taken over every register of the flat design, partitions included.", ""]
    if missing:
        lines += [f"missing input: {path}" for path in missing]
        results = []
    else:
        jobs = [(mode, role) for mode in modes for role in ("slow", "fast")]
        with concurrent.futures.ThreadPoolExecutor(max(1, min(args.jobs, 3))) as pool:
            results = list(pool.map(lambda job: session(args, netlists, spefs, libs, *job), jobs))

    lines.append(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'hold TNS':>10}"
                 f" {'unannotated':>12} {'unloaded':>9} {'partial':>8}  result")
    failed = bool(missing)
    for result in results:
        figures = result["figures"]
        misses = judge(result, args.no_spef)
        failed |= bool(result["problems"] or misses)
        verdict = "; ".join(result["problems"] + misses) or ("ran" if args.no_spef else "pass")
        lines.append(f"{result['mode']:<6} {result['corner']:<6} {shown(figures.get('setup_wns_ps')):>10}"
                     f" {shown(figures.get('setup_tns_ps')):>11} {shown(figures.get('hold_wns_ps')):>9}"
                     f" {shown(figures.get('hold_tns_ps')):>10} {shown(figures.get('unannotated_drivers'), True):>12}"
                     f" {shown(figures.get('unloaded_unannotated_drivers'), True):>9}"
                     f" {shown(figures.get('partially_unannotated_drivers'), True):>8}  {verdict}")
    lines += ["Slacks in ps. Unannotated drivers of loaded nets fail; those without a load (unused inputs,",
              "open outputs) have no wire to extract and are listed only. The worst paths follow. Each",
              f"session's log and unannotated drivers are in {args.out}/MODE_CORNER.log and .unannotated."]

    ran = results and not missing and not any(result["problems"] for result in results)
    if args.no_spef:
        last = "FLAT TIMING SMOKE: the script ran end to end; not a result" if ran else "FLAT TIMING SMOKE FAIL"
    else:
        last = "FLAT TIMING FAIL" if failed else "FLAT TIMING PASS"
    lines += ["", last]
    report = Path(args.out) / "flat_timing.rpt"
    report.write_text("\n".join(lines) + "\n")
    for result in results:
        paths = result["stem"].with_suffix(".paths")
        if paths.exists():
            with open(report, "a") as stream:
                stream.write(f"\n{'=' * 72}\n{paths.read_text()}")
    print("\n".join(lines))
    print(f"report: {report}")
    return 0 if (ran if args.no_spef else not failed) else 1


if __name__ == "__main__":
    sys.exit(main())
