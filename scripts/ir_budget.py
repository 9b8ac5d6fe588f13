#!/usr/bin/env python3
"""Static IR drop of each level against its share of the drop limit, and of the levels together."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

# The drops of a partition and of the top add on the way from the bumps to a
# cell, so their sum is held to the specification's 2% per rail.
TOTAL_LIMIT_PCT = 2.0
PARTITIONS = ["flt_lane", "sta_stats"]
TOP = "ifw_top"


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    for level in PARTITIONS + [TOP]:
        parser.add_argument(f"--{level.replace('_', '-')}", dest=level, default=f"build/signoff/{level}/report.json",
                            metavar="REPORT", help=f"report.json of the sign-off run of {level}")
    parser.add_argument("--limits", default="signoff", help="folder of the NAME.limits.toml files")
    return parser.parse_args()


def limit_of(folder, level):
    path = Path(folder) / f"{level}.limits.toml"
    try:
        with open(path, "rb") as stream:
            value = tomllib.load(stream)["limits"]["ir_drop_pct"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        return None, f"no ir_drop_pct limit in {path} ({error})"
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        return None, f"ir_drop_pct in {path} is not a number"
    return float(value), None


def drops(path, level):
    """{supply net: drop in %} and the worst of them, or the reason that there are none."""
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        return {}, None, f"cannot read {path} ({error})"
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        return {}, None, f"{path} is not a sign-off report"
    if report.get("top") != level:
        return {}, None, f"{path} is a run of {report.get('top')}, not of {level}"
    if "ir" in report.get("not_run", []) or report.get("early"):
        return {}, None, "the ir check was not run"
    check = report["checks"].get("ir")
    if not isinstance(check, dict):
        return {}, None, "the report has no ir check"
    items = check.get("items", [])
    broken = [item for item in items if item.get("status") == "error"]
    if broken:
        return {}, None, f"the ir check could not run: {broken[0].get('name')}: {broken[0].get('text')}"
    if check.get("status") not in ("pass", "fail", "open"):
        notes = "; ".join(check.get("notes", []))
        return {}, None, f"the ir check judged nothing ({check.get('status')}{': ' + notes if notes else ''})"

    nets = {}
    for item in items:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"([\d.]+(?:e[+-]?\d+)?) % ", item.get("text", ""))
        if not match:
            return {}, None, f"unparsed ir item {name}: {item.get('text')!r}"
        nets[name.removeprefix("drop/")] = float(match[1])
    figure = check.get("figures", {}).get("ir_drop_pct", {})
    figure = figure.get("value") if isinstance(figure, dict) else None
    if not nets:
        return {}, None, "the ir check gave no drop for any supply net"
    if isinstance(figure, bool) or not isinstance(figure, (int, float)):
        return nets, None, "the ir check gave no ir_drop_pct figure"
    # The items round to five digits, the figure does not.
    worst = max(nets.values())
    if abs(worst - figure) > 1e-4 * max(1.0, abs(figure)):
        return nets, None, f"ir_drop_pct {figure:g} is not the worst of the supply nets ({worst:g})"
    return nets, float(figure), None


def main():
    args = arguments()
    rows = []
    failed = False
    worst = {}
    for level in PARTITIONS + [TOP]:
        limit, problem = limit_of(args.limits, level)
        nets, drop, reason = drops(getattr(args, level), level)
        problem = problem or reason
        if problem is None and drop > limit:
            problem = f"over by {drop - limit:.3f} %"
        failed |= problem is not None
        worst[level] = drop
        shown = ", ".join(f"{net} {value:.3f}" for net, value in sorted(nets.items())) or "-"
        role = "top" if level == TOP else "partition"
        rows.append((level, role, shown, "-" if drop is None else f"{drop:.3f}",
                     "-" if limit is None else f"{limit:.3f}", problem or "pass"))

    partition_drops = [worst[level] for level in PARTITIONS]
    if None in partition_drops or worst[TOP] is None:
        total, problem = None, "a level has no figure"
    else:
        deepest = max(PARTITIONS, key=lambda level: worst[level])
        total = worst[deepest] + worst[TOP]
        problem = None if total <= TOTAL_LIMIT_PCT else f"over by {total - TOTAL_LIMIT_PCT:.3f} %"
    failed |= problem is not None
    rows.append(("sum", "worst partition and top", "-", "-" if total is None else f"{total:.3f}",
                 f"{TOTAL_LIMIT_PCT:.3f}", problem or "pass"))

    header = ("level", "role", "supply nets (%)", "worst %", "limit %", "result")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header) - 1)]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) + "  " + row[-1])
    print("IR BUDGET FAIL" if failed else "IR BUDGET PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
