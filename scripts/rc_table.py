#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys

import numpy

CAPACITANCE_TOLERANCE = 0.05
SLACK_TOLERANCE_PS = 30.0
GLOBAL_ROUTE_MARGIN_PS = 35.0

# a layer or cut is fitted only when it carries this share of the wire, on this many nets
MIN_SHARE = 0.005
MIN_NETS = 20


def fail(message):
    print(f"rc_table: FAIL {message}")
    sys.exit(1)


def run_openroad(script, environment, log, threads, seconds):
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, env={**os.environ, **environment}, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=seconds).returncode
    except subprocess.TimeoutExpired:
        fail(f"openroad timed out after {seconds} s (log {log})")
    except FileNotFoundError:
        fail("openroad is not on PATH")
    with open(log) as handle:
        lines = [line.rstrip() for line in handle if line.startswith("rc_table:")]
    for line in lines:
        print(line)
    if status != 0 or not any(" done," in line for line in lines):
        fail(f"openroad {environment['MODE']} stopped with exit {status} (log {log})")


def platform_values(path):
    layers = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+(.*)", line)
            if not match:
                continue
            values = dict(re.findall(r"-(resistance|capacitance)\s+(\S+)", match.group(3)))
            layers[match.group(2)] = {name: float(value) for name, value in values.items()}
    if not layers:
        fail(f"no set_layer_rc line in {path}")
    return layers


def read_nets(path):
    with open(path) as handle:
        rows = list(csv.reader(handle))
    if len(rows) < 2:
        fail(f"no routed net in {path}")
    header = rows[0]
    expected = ["net", "type", "ground_ff", "coupling_ff", "resistance_ohm"]
    if header[:5] != expected:
        fail(f"unexpected columns in {path}: {header[:5]}")
    nets = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(header):
            fail(f"line {number} of {path} has {len(row)} fields, not {len(header)}")
        try:
            values = [float(value) for value in row[2:]]
        except ValueError:
            fail(f"unparsed line {number} of {path}")
        nets.append((row[0], row[1], values))
    return header[5:], nets


def read_global_lengths(path):
    with open(path) as handle:
        rows = list(csv.reader(handle))
    if len(rows) < 2 or rows[0][:2] != ["net", "type"]:
        fail(f"no global-route lengths in {path}")
    header = rows[0]
    lengths = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(header):
            fail(f"line {number} of {path} has {len(row)} fields, not {len(header)}")
        try:
            lengths[row[0]] = dict(zip(header[2:], (float(value) for value in row[2:])))
        except ValueError:
            fail(f"unparsed line {number} of {path}")
    return lengths


def fit(columns, matrix, totals, platform, scale):
    """Least squares of totals over the columns. A column with too little data, or a fit that is not
    positive, takes the platform's value instead. Returns {column: (value in table units, source)}."""
    sums = matrix.sum(axis=0)
    # shares are taken among the layers, or among the cuts
    share = numpy.array([sums[index] / max(sum(sums[other] for other, name in enumerate(columns)
                                                if name[0] == column[0]), 1e-30)
                         for index, column in enumerate(columns)])
    used = (matrix > 0).sum(axis=0)
    active = [index for index, column in enumerate(columns)
              if share[index] >= MIN_SHARE and used[index] >= MIN_NETS]
    while True:
        fixed = [index for index in range(len(columns)) if index not in active]
        rest = totals.copy()
        for index in fixed:
            rest -= matrix[:, index] * platform.get(columns[index], 0.0) * scale
        solution = numpy.linalg.lstsq(matrix[:, active], rest, rcond=None)[0] if active else []
        negative = [active[position] for position, value in enumerate(solution) if value <= 0]
        if not negative:
            break
        active = [index for index in active if index not in negative]
    result = {}
    for index, column in enumerate(columns):
        if index in active:
            result[column] = (solution[active.index(index)] / scale, "fit")
        elif column in platform:
            result[column] = (platform[column], "platform")
    values = numpy.array([result[column][0] * scale if column in result else 0.0 for column in columns])
    predicted = matrix @ values
    return result, share, predicted


def read_spef_total(path):
    scale = {"FF": 1.0, "PF": 1000.0}
    total = 0.0
    nets = 0
    unit = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                parts = line.split()
                if len(parts) != 3 or parts[2].upper() not in scale:
                    fail(f"unparsed capacitance unit in {path}: {line.strip()}")
                unit = float(parts[1]) * scale[parts[2].upper()]
            elif line.startswith("*D_NET"):
                parts = line.split()
                if unit is None or len(parts) != 3:
                    fail(f"unparsed net line in {path}: {line.strip()}")
                total += float(parts[2]) * unit
                nets += 1
    if nets == 0:
        fail(f"no net in {path}")
    return total, nets


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ["endpoint", "slack_ps"]:
        fail(f"unexpected header in {path}")
    for number, row in enumerate(rows[1:], start=2):
        try:
            slacks[row[0]] = float(row[1])
        except (IndexError, ValueError):
            fail(f"unparsed line {number} of {path}")
    return slacks


def read_summary(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) != 2:
                fail(f"unparsed line in {path}: {line.strip()}")
            values[parts[0]] = parts[1]
    try:
        return float(values["worst_setup_slack_ps"])
    except (KeyError, ValueError):
        fail(f"no worst setup slack in {path}")


def read_cells(path):
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            parts = line.split()
            if len(parts) != 2:
                fail(f"unparsed line {number} of {path}")
            cells[parts[0]] = parts[1]
    if not cells:
        fail(f"no cell in {path}")
    return cells


def clear(work, names):
    os.makedirs(work, exist_ok=True)
    for name in names:
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))


def fit_table(arguments, root):
    if not arguments.run or not arguments.commit:
        fail("--run and --commit must name the run and the commit that the databases come from")
    for path in (arguments.routed, arguments.global_route):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    clear(arguments.work, ("nets.csv", "global_lengths.csv", "routed.spef"))
    script = os.path.join(root, "scripts/rc_table.tcl")
    platform = platform_values(os.path.join(arguments.platform, "setRC.tcl"))
    rules = os.path.join(arguments.platform, "rcx_patterns.rules")
    common = {"CORNER": arguments.corner, "PLATFORM_DIR": arguments.platform, "WORK": arguments.work}

    # extraction of the routed database, and the global routes of the same run
    run_openroad(script, {**common, "MODE": "routed", "ODB": arguments.routed, "RCX_RULES": rules},
                 os.path.join(arguments.work, "routed.log"), arguments.threads, arguments.timeout)
    columns, nets = read_nets(os.path.join(arguments.work, "nets.csv"))
    run_openroad(script, {**common, "MODE": "global", "ODB": arguments.global_route},
                 os.path.join(arguments.work, "global.log"), arguments.threads, arguments.timeout)
    global_lengths = read_global_lengths(os.path.join(arguments.work, "global_lengths.csv"))
    layers = [column for column in columns if re.fullmatch(r"M\d+", column)]
    cuts = [column for column in columns if re.fullmatch(r"V\d+", column)]
    # Nets without a global route are left out, so that both sets of lengths cover the same nets.
    missing = [net for net in nets if net[0] not in global_lengths]
    nets = [net for net in nets if net[0] in global_lengths]
    if missing:
        print(f"rc_table: note: {len(missing)} extracted nets have no global route and are left out of the fit")
    signal = [net for net in nets if net[1] == "signal"]
    clock = [net for net in nets if net[1] == "clock"]
    if len(signal) < MIN_NETS:
        fail(f"only {len(signal)} routed signal nets to fit")

    # per-layer fit over signal nets: C in fF/um, R in kohm/um and kohm a via
    def matrix_of(rows, names, source):
        if source == "global":
            return numpy.array([[global_lengths[row[0]].get(name, 0.0) for name in names] for row in rows])
        return numpy.array([[row[2][3 + columns.index(name)] for name in names] for row in rows])

    fit_source = "global" if arguments.lengths == "global" else "routed"
    lengths = matrix_of(signal, layers, fit_source)
    vias = matrix_of(signal, cuts, fit_source)
    capacitance = numpy.array([row[2][0] + row[2][1] for row in signal])
    resistance = numpy.array([row[2][2] for row in signal])
    platform_capacitance = {name: value["capacitance"] for name, value in platform.items() if "capacitance" in value}
    platform_resistance = {name: value["resistance"] for name, value in platform.items() if "resistance" in value}
    capacitance_fit, share, capacitance_predicted = fit(layers, lengths, capacitance, platform_capacitance, 1.0)
    resistance_fit, _, resistance_predicted = fit(layers + cuts, numpy.hstack([lengths, vias]), resistance,
                                                  platform_resistance, 1000.0)

    def error(predicted, measured):
        return 100.0 * abs(predicted.sum() - measured.sum()) / measured.sum()

    print(f"rc_table: {len(signal)} signal nets, {len(clock)} clock nets, {lengths.sum():.0f} um of signal wire "
          f"and {vias.sum():.0f} vias at {fit_source} routing")
    print(f"{'layer':6} {'share':>7} {'C fF/um':>10} {'source':>9} {'R kohm/um':>11} {'source':>9} "
          f"{'platform C':>11} {'platform R':>11}")
    for index, layer in enumerate(layers):
        if layer not in platform and share[index] == 0:
            continue
        c_value, c_source = capacitance_fit.get(layer, (0.0, "-"))
        r_value, r_source = resistance_fit.get(layer, (0.0, "-"))
        print(f"{layer:6} {100 * share[index]:6.1f}% {c_value:10.4g} {c_source:>9} {r_value:11.4g} {r_source:>9} "
              f"{platform.get(layer, {}).get('capacitance', float('nan')):11.4g} "
              f"{platform.get(layer, {}).get('resistance', float('nan')):11.4g}")
    for cut in cuts:
        if cut in resistance_fit:
            value, source = resistance_fit[cut]
            print(f"{cut:6} {'':7} {'':10} {'':>9} {value:11.4g} {source:>9} {'':11} "
                  f"{platform.get(cut, {}).get('resistance', float('nan')):11.4g}")
    print(f"rc_table: the fit reproduces total C within {error(capacitance_predicted, capacitance):.2f}% "
          f"and total R within {error(resistance_predicted, resistance):.2f}%")

    # A value far from the kit's own correlation points to a unit or parsing fault, not to this block.
    for quantity, fitted in (("capacitance", capacitance_fit), ("resistance", resistance_fit)):
        for name, (value, source) in fitted.items():
            reference = platform.get(name, {}).get(quantity)
            if source == "fit" and reference and reference > 1e-6 and not 0.2 < value / reference < 5.0:
                fail(f"fitted {quantity} of {name} is {value:.4g}, against {reference:.4g} in the platform")

    # wire averages for placement estimates, from the routed lengths
    routed_lengths = matrix_of(signal, layers, "routed")
    signal_length = routed_lengths.sum()
    signal_capacitance = sum(routed_lengths[:, index].sum() * capacitance_fit[layer][0]
                             for index, layer in enumerate(layers) if layer in capacitance_fit) / signal_length
    signal_resistance = sum(routed_lengths[:, index].sum() * resistance_fit[layer][0]
                            for index, layer in enumerate(layers) if layer in resistance_fit) / signal_length

    # Global routing counts longer wires and fewer vias than detailed routing. One factor for C and one for R
    # make the global-route lengths give the extracted totals, and keep the layers' relative values.
    if arguments.lengths == "scaled":
        global_wires = numpy.hstack([matrix_of(signal, layers, "global"), matrix_of(signal, cuts, "global")])
        per_unit = numpy.array([capacitance_fit.get(name, (0.0, ""))[0] for name in layers] + [0.0] * len(cuts))
        capacitance_scale = capacitance.sum() / (global_wires @ per_unit).sum()
        per_unit = numpy.array([1000.0 * resistance_fit.get(name, (0.0, ""))[0] for name in layers + cuts])
        resistance_scale = resistance.sum() / (global_wires @ per_unit).sum()
        print(f"rc_table: {global_wires[:, :len(layers)].sum():.0f} um and {global_wires[:, len(layers):].sum():.0f} "
              f"vias at global routing, table scaled by {capacitance_scale:.4f} for C and {resistance_scale:.4f} for R")
        for scale in (capacitance_scale, resistance_scale):
            if not 0.5 < scale < 2.0:
                fail(f"a scale factor of {scale:.3f} points to global routes that do not match the routed design")
        capacitance_fit = {name: (value * capacitance_scale, source) for name, (value, source) in capacitance_fit.items()}
        resistance_fit = {name: (value * resistance_scale, source) for name, (value, source) in resistance_fit.items()}
    clock_line = None
    if clock:
        clock_length = matrix_of(clock, layers, "routed").sum()
        if clock_length > 0:
            clock_line = (sum(row[2][2] for row in clock) / 1000.0 / clock_length,
                          sum(row[2][0] + row[2][1] for row in clock) / clock_length)

    # table
    with open(arguments.out + ".partial", "w") as handle:
        handle.write("# Generated by scripts/rc_table.py (make layer-rc); do not edit.\n")
        handle.write(f"# source: {os.path.basename(arguments.routed)} against {os.path.basename(arguments.global_route)} "
                     f"of run {arguments.run}, commit {arguments.commit}\n")
        handle.write(f"# OpenRCX with the kit's {os.path.basename(rules)} and via resistance, {len(signal)} signal nets, "
                     f"lengths {arguments.lengths}, corner {arguments.corner}\n")
        handle.write("# units: kohm and fF per um, kohm a via. Values marked as the platform's carry too little wire to fit.\n")
        if arguments.lengths == "scaled":
            handle.write(f"# every layer value is scaled by {capacitance_scale:.4f} (C) and {resistance_scale:.4f} (R) "
                         f"from routed to global-route lengths\n")
        for layer in sorted(set(capacitance_fit) | set(resistance_fit), key=lambda name: (name[0], int(name[1:]))):
            if not layer.startswith("M"):
                continue
            options = ""
            kept = []
            for quantity, fitted in (("resistance", resistance_fit), ("capacitance", capacitance_fit)):
                if layer in fitted:
                    options += f" -{quantity} {fitted[layer][0]:.5E}"
                    if fitted[layer][1] == "platform":
                        kept.append(quantity)
            note = f"  ;# {' and '.join(kept)} from the platform" if kept else ""
            handle.write(f"set_layer_rc -layer {layer}{options}{note}\n")
        handle.write(f"set_wire_rc -signal -resistance {signal_resistance:.5E} -capacitance {signal_capacitance:.5E}\n")
        if clock_line:
            handle.write(f"set_wire_rc -clock -resistance {clock_line[0]:.5E} -capacitance {clock_line[1]:.5E}\n")
        for cut in sorted(set(cuts) | {name for name in platform if name.startswith("V")}, key=lambda name: int(name[1:])):
            if cut in resistance_fit:
                note = "  ;# from the platform" if resistance_fit[cut][1] == "platform" else ""
                handle.write(f"set_layer_rc -via {cut} -resistance {resistance_fit[cut][0]:.5E}{note}\n")
    os.replace(arguments.out + ".partial", arguments.out)
    print(f"rc_table: wrote {arguments.out}")


def check_table(arguments, root):
    for path in (arguments.routed, arguments.global_route, arguments.sdc, arguments.table):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    clear(arguments.work, ("endpoints_extract.csv", "endpoints_estimate.csv", "summary_extract.txt",
                           "summary_estimate.txt", "cells_extract.txt", "cells_estimate.txt", "extract.spef",
                           "estimate.spef", "worst_paths.csv"))
    script = os.path.join(root, "scripts/rc_table.tcl")
    common = {"SDC": arguments.sdc, "CORNER": arguments.corner, "PLATFORM_DIR": arguments.platform,
              "WORK": arguments.work}

    # the global-route stage's estimate with the committed table, and extraction of the routed database
    run_openroad(script, {**common, "MODE": "estimate", "ODB": arguments.global_route, "RC_TCL": arguments.table},
                 os.path.join(arguments.work, "estimate.log"), arguments.threads, arguments.timeout)
    run_openroad(script, {**common, "MODE": "extract", "ODB": arguments.routed,
                          "RCX_RULES": os.path.join(arguments.platform, "rcx_patterns.rules")},
                 os.path.join(arguments.work, "extract.log"), arguments.threads, arguments.timeout)

    # Detailed routing must leave the netlist as global routing wrote it, or the two timings compare other cells.
    estimate_cells = read_cells(os.path.join(arguments.work, "cells_estimate.txt"))
    extract_cells = read_cells(os.path.join(arguments.work, "cells_extract.txt"))
    changed = sorted(name for name in set(estimate_cells) | set(extract_cells)
                     if estimate_cells.get(name) != extract_cells.get(name))
    if changed:
        fail(f"{len(changed)} cells differ between the databases, first {changed[0]} "
             f"({estimate_cells.get(changed[0], 'absent')} against {extract_cells.get(changed[0], 'absent')})")
    print(f"rc_table: {len(estimate_cells)} cells, the same in both databases")

    extracted_total, extracted_nets = read_spef_total(os.path.join(arguments.work, "extract.spef"))
    estimated_total, estimated_nets = read_spef_total(os.path.join(arguments.work, "estimate.spef"))
    extracted_worst = read_summary(os.path.join(arguments.work, "summary_extract.txt"))
    estimated_worst = read_summary(os.path.join(arguments.work, "summary_estimate.txt"))
    extracted_slacks = read_slacks(os.path.join(arguments.work, "endpoints_extract.csv"))
    estimated_slacks = read_slacks(os.path.join(arguments.work, "endpoints_estimate.csv"))
    if set(extracted_slacks) != set(estimated_slacks):
        only = sorted(set(extracted_slacks) ^ set(estimated_slacks))
        fail(f"{len(only)} endpoints are timed in one run only, first {only[0]}")

    failures = []
    difference = (estimated_total - extracted_total) / extracted_total
    verdict = "pass" if abs(difference) <= CAPACITANCE_TOLERANCE else "FAIL"
    print(f"rc_table: wire capacitance {estimated_total / 1000:.3f} pF estimated ({estimated_nets} nets), "
          f"{extracted_total / 1000:.3f} pF extracted ({extracted_nets} nets), {100 * difference:+.2f}%, "
          f"limit {100 * CAPACITANCE_TOLERANCE:.0f}%, {verdict}")
    if verdict != "pass":
        failures.append(f"wire capacitance differs by {100 * difference:+.2f}%")
    difference = estimated_worst - extracted_worst
    verdict = "pass" if abs(difference) <= SLACK_TOLERANCE_PS else "FAIL"
    print(f"rc_table: worst setup slack {estimated_worst:.1f} ps estimated, {extracted_worst:.1f} ps extracted, "
          f"{difference:+.1f} ps, limit {SLACK_TOLERANCE_PS:.0f} ps, {verdict}")
    if verdict != "pass":
        failures.append(f"worst setup slack differs by {difference:+.1f} ps")

    # the worst endpoints on each side, estimate less extraction
    endpoints = sorted(extracted_slacks)
    with open(os.path.join(arguments.work, "worst_paths.csv"), "w") as handle:
        handle.write("endpoint,estimate_ps,extract_ps,difference_ps\n")
        for pin in sorted(endpoints, key=lambda pin: min(estimated_slacks[pin], extracted_slacks[pin]))[:200]:
            handle.write(f"{pin},{estimated_slacks[pin]:.2f},{extracted_slacks[pin]:.2f},"
                         f"{estimated_slacks[pin] - extracted_slacks[pin]:.2f}\n")
    for name, slacks in (("estimate", estimated_slacks), ("extraction", extracted_slacks)):
        worst = sorted(endpoints, key=lambda pin: slacks[pin])[:100]
        differences = numpy.array([estimated_slacks[pin] - extracted_slacks[pin] for pin in worst])
        print(f"rc_table: the 100 worst endpoints by {name}, estimate less extraction: mean {differences.mean():+.1f} ps, "
              f"from {differences.min():+.1f} to {differences.max():+.1f} ps")

    broken = sorted((extracted_slacks[pin], estimated_slacks[pin], pin) for pin in endpoints
                    if estimated_slacks[pin] >= GLOBAL_ROUTE_MARGIN_PS and extracted_slacks[pin] < 0)
    print(f"rc_table: {len(endpoints)} endpoints in both runs, {len(broken)} meet the "
          f"{GLOBAL_ROUTE_MARGIN_PS:.0f} ps global-route margin and fail after extraction")
    for extracted, estimated, pin in broken[:10]:
        print(f"  {pin}: {estimated:.1f} ps estimated, {extracted:.1f} ps extracted")
    if broken:
        failures.append(f"{len(broken)} endpoints pass the global-route margin and fail after extraction")

    for failure in failures:
        print(f"rc_table: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("rc_table: PASS")


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    results = os.path.join(root, "build/flow/results/asap7", os.environ.get("DESIGN_NAME", "telde_rtx"), "base")
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    fit_parser = commands.add_parser("fit", help="fit the layer table to extraction and write it")
    check_parser = commands.add_parser("check", help="compare the global-route estimate with extraction")
    for command in (fit_parser, check_parser):
        command.add_argument("--routed", default=os.path.join(results, "5_2_route.odb"))
        command.add_argument("--global-route", default=os.path.join(results, "5_1_grt.odb"))
        command.add_argument("--platform", default=os.path.join(root, "build/platform/asap7"))
        command.add_argument("--corner", default="WC")
        command.add_argument("--threads", type=int, default=4)
        command.add_argument("--timeout", type=int, default=3600)
    fit_parser.add_argument("--out", default=os.path.join(root, "flow/layer_rc.tcl"))
    fit_parser.add_argument("--work", default=os.path.join(root, "build/rc_table/fit"))
    fit_parser.add_argument("--run", default="", help="the run that the databases come from, for the header")
    fit_parser.add_argument("--commit", default="", help="the commit of that run, for the header")
    fit_parser.add_argument("--lengths", choices=["scaled", "global", "routed"], default="scaled",
                            help="routed: fit against routed lengths; scaled: the same, times one factor for C and "
                                 "one for R that give the extracted totals from global-route lengths; global: fit "
                                 "against global-route lengths")
    check_parser.add_argument("--table", default=os.path.join(root, "flow/layer_rc.tcl"))
    check_parser.add_argument("--sdc", default="", help="default: 5_1_grt.sdc beside the global-route database")
    check_parser.add_argument("--work", default=os.path.join(root, "build/rc_table/check"))
    arguments = parser.parse_args()
    if arguments.command == "fit":
        fit_table(arguments, root)
    else:
        if not arguments.sdc:
            arguments.sdc = os.path.join(os.path.dirname(arguments.global_route), "5_1_grt.sdc")
        check_table(arguments, root)


if __name__ == "__main__":
    main()
