#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys

# key, name in the table, the stage's constraints in the results folder
STAGES = [
    ("place", "placement", "3_place.sdc"),
    ("cts", "clock tree", "4_cts.sdc"),
    ("grt", "global route", "5_1_grt.sdc"),
]
SIGNOFF = ("signoff", "sign-off")
SESSION_SECONDS = 900


def fail(message):
    print(f"stage_margins: FAIL {message}")
    sys.exit(1)


def read_margins(text):
    expected = [key for key, _, _ in STAGES] + [SIGNOFF[0]]
    margins = {}
    for item in text.split():
        match = re.fullmatch(r"(\w+)=(-?\d+(?:\.\d+)?)", item)
        if not match or match.group(1) in margins:
            fail(f"unparsed or repeated margin '{item}' in '{text}'")
        margins[match.group(1)] = float(match.group(2))
    if sorted(margins) != sorted(expected):
        fail(f"the margins must name {', '.join(expected)}, not '{text}'")
    return margins


def time_stage(key, database, sdc, arguments):
    """One openroad session on the stage's database. Returns (slack in ps or None, endpoint or reason, parasitics)."""
    if not os.path.isfile(database):
        return None, f"no database {database}", "-"
    if not os.path.isfile(sdc):
        return None, f"no constraints {sdc}", "-"
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "stage_margins.tcl")
    log = os.path.join(arguments.work, f"{key}.log")
    environment = {**os.environ, "STAGE": key, "ODB": database, "SDC": sdc, "PLATFORM_DIR": arguments.platform,
                   "LAYER_RC": arguments.layer_rc}
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS).returncode
    except subprocess.TimeoutExpired:
        return None, f"openroad timed out after {SESSION_SECONDS} s (log {log})", "-"
    except FileNotFoundError:
        return None, "openroad is not on PATH", "-"
    with open(log) as handle:
        lines = [line.rstrip("\n") for line in handle if line.startswith("stage_margins:")]
    for line in lines:
        if line.startswith(f"stage_margins: FAIL {key} "):
            return None, line[len(f"stage_margins: FAIL {key} "):], "-"
        if line.startswith("stage_margins: FAIL "):
            return None, line[len("stage_margins: FAIL "):], "-"
    figures = [re.fullmatch(rf"stage_margins: {key} worst setup slack (-?\d+\.\d+) ps at (.+)", line) for line in lines]
    figures = [match for match in figures if match]
    parasitics = [line.split(" parasitics ", 1)[1] for line in lines if line.startswith(f"stage_margins: {key} parasitics ")]
    if status != 0 or len(figures) != 1 or len(parasitics) != 1:
        return None, f"openroad stopped with exit {status} and no figure (log {log})", "-"
    return float(figures[0].group(1)), figures[0].group(2), parasitics[0]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_slack(report, final):
    """The sign-off command's worst setup slack at SS over its modes, from the report of a run on the final
    database. Returns (slack in ps or None, endpoint or reason, source)."""
    if not os.path.isfile(report):
        return None, f"no sign-off report {report}", "-"
    try:
        with open(report) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"unreadable sign-off report {report}: {error}", "-"
    if not isinstance(data, dict):
        return None, f"unparsed sign-off report {report}", "-"
    if not os.path.isfile(final):
        return None, f"no final database {final}", "-"
    inputs = data.get("inputs")
    if not isinstance(inputs, dict) or sha256(final) not in inputs.values():
        return None, f"{report} names no input with the checksum of {final}, so it judged another database", "-"
    figures = data.get("figures")
    slacks = {}
    for name, value in (figures.items() if isinstance(figures, dict) else []):
        match = re.fullmatch(r"setup_slack_(\w+)_SS_ns", name)
        if not match:
            continue
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            return None, f"unparsed figure {name} = {value!r} in {report}", "-"
        slacks[match.group(1)] = value * 1000.0
    if not slacks:
        return None, f"no setup_slack_MODE_SS_ns figure in {report}", "-"
    mode = min(slacks, key=slacks.get)
    endpoint = f"(mode {mode})"
    checks = data.get("checks")
    items = checks.get("slack", {}).get("items", []) if isinstance(checks, dict) else []
    for item in items if isinstance(items, list) else []:
        if isinstance(item, dict) and item.get("name") == f"setup/{mode}/SS" and " to " in str(item.get("text")):
            endpoint = f"{str(item['text']).rsplit(' to ', 1)[1]} (mode {mode})"
    return slacks[mode], endpoint, f"the sign-off command's figure setup_slack_{mode}_SS_ns"


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--cts", required=True)
    parser.add_argument("--global-route", required=True)
    parser.add_argument("--results", required=True, help="the flow's results folder, which holds each stage's SDC")
    parser.add_argument("--final", required=True, help="the database that the sign-off command judged")
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--margins", required=True, help="place=PS cts=PS grt=PS signoff=PS")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--layer-rc", default=os.path.join(root, "flow/layer_rc.tcl"))
    parser.add_argument("--work", default=os.path.join(root, "build/stage_margins"))
    parser.add_argument("--table", default=os.path.join(root, "build/own/stage_margins.txt"))
    parser.add_argument("--threads", type=int, default=2, help="openroad sessions at a time, one thread each")
    arguments = parser.parse_args()

    margins = read_margins(arguments.margins)
    os.makedirs(arguments.work, exist_ok=True)
    for key, _, _ in STAGES:
        log = os.path.join(arguments.work, f"{key}.log")
        if os.path.exists(log):
            os.remove(log)

    databases = {"place": arguments.placed, "cts": arguments.cts, "grt": arguments.global_route}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
        sessions = {key: pool.submit(time_stage, key, databases[key], os.path.join(arguments.results, sdc), arguments)
                    for key, _, sdc in STAGES}
        rows = [(key, name, os.path.basename(databases[key]), *sessions[key].result()) for key, name, _ in STAGES]
    rows.append((*SIGNOFF, os.path.basename(arguments.signoff_report),
                 *signoff_slack(arguments.signoff_report, arguments.final)))

    lines = ["worst setup slack at SS after each stage's repair, and at sign-off",
             f"{'stage':14} {'database':14} {'slack (ps)':>11} {'margin (ps)':>12}  {'result':6}  worst endpoint"]
    misses = []
    for key, name, database, slack, where, _ in rows:
        if slack is None:
            result = "FAIL"
            misses.append(f"{name}: {where}")
            figure = "-"
        else:
            result = "pass" if slack >= margins[key] else "FAIL"
            figure = f"{slack:+.1f}"
            if result == "FAIL":
                misses.append(f"{name} {figure} ps against {margins[key]:g} ps")
        lines.append(f"{name:14} {database:14} {figure:>11} {margins[key]:>12g}  {result:6}  {where}")
    lines.append("")
    for key, name, _, _, _, parasitics in rows:
        lines.append(f"{name}: {parasitics}")
    if misses:
        lines.append(f"stage_margins: FAIL {len(misses)} of {len(rows)}: " + "; ".join(misses))
    else:
        lines.append(f"stage_margins: PASS, all {len(rows)} margins met")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.table)), exist_ok=True)
    with open(arguments.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
