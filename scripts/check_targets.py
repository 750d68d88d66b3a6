#!/usr/bin/env python3
"""Targets of the specification that the sign-off command does not measure."""

import argparse
import fnmatch
import hashlib
import json
import math
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import BUFFER, INVERTER, InputError, read_netlist  # noqa: E402

LEVELS = ("xbar_slice", "xbar_tile")
STAGES = ("finish", "route", "cts", "place", "floorplan")
SLICES = [f"u_slice{index}" for index in range(4)]

UTILISATION = 60.0
UTILISATION_TOLERANCE = 1.0
CHANNEL_UM = 12.0
SLVT_PCT = 32.0
IR_PCT = {"xbar_slice": 1.0, "xbar_tile": 2.0}
IR_TOTAL = 3.0
FBUS_BITS = 1088
FBUS_STAGES = 2
ASPECT = 2.0
ASPECT_TOLERANCE = 0.2
FEEDTHROUGH = ("fbus_in", "fbus_out")

FLOP = re.compile(r"^(SDFH|DFFHQN)x\d+_ASAP7_75t_(R|L|SL)$")


class Report:
    def __init__(self):
        self.failed = 0
        self.unmeasured = 0

    def line(self, target, value, limit, passed):
        verdict = "PASS" if passed else "FAIL"
        if not passed:
            self.failed += 1
        print(f"{verdict:4}  {target:40} {value:>30}   {limit}")

    def missing(self, target, limit, reason):
        self.unmeasured += 1
        print(f"{'----':4}  {target:40} {'':>30}   {limit}, not measured: {reason}")


def read_figures(build, level, stages=STAGES):
    for stage in stages:
        path = build / level / "reports" / f"{stage}.figures"
        if path.is_file():
            figures = {}
            for line in path.read_text().splitlines():
                words = line.split()
                if len(words) != 2:
                    raise InputError(f"{path}: unparsed line '{line}'")
                figures[words[0]] = words[1]
            return stage, figures
    raise InputError(f"no stage report of {level} under {build / level / 'reports'}")


def figure(figures, key, stage):
    if key not in figures:
        raise InputError(f"{stage}.figures has no {key}")
    return float(figures[key])


# placed tile: die and the four slices, from its DEF and the slice's LEF

def read_placement(def_path, lef_path):
    if not def_path.is_file():
        raise InputError(f"missing DEF {def_path}")
    if not lef_path.is_file():
        raise InputError(f"missing LEF {lef_path}")
    size = re.search(r"MACRO\s+xbar_slice\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef_path.read_text(), re.S)
    if not size:
        raise InputError(f"{lef_path}: no SIZE of xbar_slice")
    width, height = float(size.group(1)), float(size.group(2))
    text = def_path.read_text(errors="replace")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise InputError(f"{def_path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    slices = {}
    for match in re.finditer(r"-\s+(\S+)\s+xbar_slice\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             text):
        name, x, y, orientation = match.groups()
        turned = orientation in ("E", "W", "FE", "FW")
        slices[name] = (int(x) / scale, int(y) / scale,
                        height if turned else width, width if turned else height)
    missing = [name for name in SLICES if name not in slices]
    if missing:
        raise InputError(f"{def_path}: {', '.join(missing)} not placed")
    return die_box, slices


def channels(slices):
    ordered = sorted(SLICES, key=lambda name: -slices[name][1])
    gaps = []
    for upper, lower in zip(ordered, ordered[1:]):
        gap = slices[upper][1] - (slices[lower][1] + slices[lower][3])
        gaps.append((f"{upper}-{lower}", gap))
    return ordered, gaps


# foreign bus: flops on the path from each fbus_in bit to its fbus_out bit

def fbus_stages(tile_path, slice_path, bits):
    modules = read_netlist(tile_path)
    if slice_path is not None:
        for name, module in read_netlist(slice_path).items():
            modules.setdefault(name, module)
    if "xbar_tile" not in modules:
        raise InputError(f"{tile_path}: no module xbar_tile")
    if "xbar_slice" not in modules:
        raise InputError("the slice's netlist is needed for its feedthrough")

    memo = {}
    tables = {}

    def stages(module_name, start):
        key = (module_name, start)
        if key in memo:
            return memo[key]
        module = modules[module_name]
        if module_name not in tables:
            loads = {}
            for name, (master, pins) in module.instances.items():
                for pin, net in pins.items():
                    loads.setdefault(net, []).append((name, master, pin))
            aliases = {}
            for target, source in module.aliases:
                aliases.setdefault(source, []).append(target)
            tables[module_name] = (loads, aliases)
        loads, aliases = tables[module_name]
        bit = re.search(r"\[(\d+)\]", start).group(1)
        goal = f"fbus_out[{bit}]"
        found = set()
        pending = [(start, 0)]
        seen = set()
        while pending:
            net, count = pending.pop()
            if (net, count) in seen:
                continue
            seen.add((net, count))
            if net == goal:
                found.add(count)
            for target in aliases.get(net, []):
                pending.append((target, count))
            for name, master, pin in loads.get(net, []):
                pins = module.instances[name][1]
                if pin in ("Y", "QN") or (master in modules and
                                          modules[master].direction.get(pin.split("[")[0]) == "output"):
                    continue
                if (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    pending.append((pins.get("Y"), count))
                elif FLOP.match(master) and pin == "D":
                    pending.append((pins.get("QN"), count + 1))
                elif master in modules and pin.startswith("fbus_in["):
                    inner = stages(master, pin)
                    out_pin = "fbus_out" + pin[len("fbus_in"):]
                    for inner_count in inner:
                        pending.append((pins.get(out_pin), count + inner_count))
                elif FLOP.match(master) and pin == "SI":
                    continue
                else:
                    raise InputError(f"{module_name}: {start} reaches pin {pin} of {name} ({master})")
        if not found:
            raise InputError(f"{module_name}: {start} does not reach {goal}")
        memo[key] = found
        return found

    counts = {}
    for index in range(bits):
        for count in stages("xbar_tile", f"fbus_in[{index}]"):
            counts[count] = counts.get(count, 0) + 1
    return counts


# partition budgets: the plan's table against the slice's constraints

def plan_budgets(plan_path):
    if not plan_path.is_file():
        raise InputError(f"missing {plan_path}")
    text = plan_path.read_text()
    section = re.search(r"^Partition budgets\n-+\n(.*?)(?=^\S[^\n]*\n-+\n)", text, re.S | re.M)
    if not section:
        raise InputError(f"{plan_path}: no Partition budgets section")
    body = section.group(1)
    terms = {}
    for name, value in re.findall(r"\*\s+-\s+(\w)\n\s+-\s+([\d.,]+) ps", body):
        terms[name] = float(value.replace(",", ""))
    for name in "TUSCE":
        if name not in terms:
            raise InputError(f"{plan_path}: term {name} not in the Partition budgets section")
    functional = re.search(r"^Functional mode\n~+\n(.*?)(?=^\S[^\n]*\n~+\n)", body, re.S | re.M)
    if not functional:
        raise InputError(f"{plan_path}: no Functional mode table")
    table = re.search(r"\.\. list-table::.*?\n\n(.*?)(?:\n\n(?!\s)|\Z)", functional.group(1), re.S)
    if not table:
        raise InputError(f"{plan_path}: no list-table under Functional mode")
    rows = []
    for row in re.split(r"^\s*\*\s+-\s+", table.group(1), flags=re.M)[1:]:
        cells = [cell.strip() for cell in re.split(r"^\s+-\s+", row, flags=re.M)]
        if cells[0] == "ports":
            continue
        if len(cells) < 3:
            raise InputError(f"{plan_path}: unparsed budget row '{cells[0][:40]}'")
        ports = []
        for part in re.finditer(r"((?:``[^`]+``[,\s]*)+)\((in|out)\)", " ".join(cells[0].split())):
            for name in re.findall(r"``([^`]+)``", part.group(1)):
                ports.append((name, part.group(2)))
        if not ports:
            raise InputError(f"{plan_path}: no ports with (in) or (out) in '{cells[0][:40]}'")
        rows.append((ports, float(cells[1].replace(",", "")), float(cells[2].replace(",", ""))))
    if not rows:
        raise InputError(f"{plan_path}: empty Functional mode table")
    return terms, rows


def sdc_delays(sdc_path):
    """Port delays of a constraint file as (kind, bound, value, patterns), and its clock as period and uncertainties."""
    if not sdc_path.is_file():
        raise InputError(f"missing {sdc_path}")
    groups = {}
    delays = []
    clock = {}
    for line in sdc_path.read_text().splitlines():
        group = re.match(r"\s*set\s+(\w+)\s+\[get_ports\s+\{?([^\]}]+)\}?\]\s*$", line)
        if group:
            groups[group.group(1)] = group.group(2).split()
            continue
        period = re.match(r"\s*create_clock\s+-name\s+core_clk\s+-period\s+([\d.]+)\s", line)
        if period:
            clock["period"] = float(period.group(1))
            continue
        uncertainty = re.match(r"\s*set_clock_uncertainty\s+-(setup|hold)\s+([\d.]+)\s", line)
        if uncertainty:
            clock[uncertainty.group(1)] = float(uncertainty.group(2))
            continue
        if not re.match(r"\s*set_(input|output)_delay\b", line):
            continue
        match = re.match(r"\s*set_(input|output)_delay\s+\S+\s+-(max|min)\s+(-?[\d.]+)\s+"
                         r"(?:\[get_ports\s+\{?([^\]}]+)\}?\]|\$(\w+))\s*$", line)
        if not match:
            raise InputError(f"{sdc_path}: unparsed line '{line.strip()}'")
        kind, bound, value, patterns, group_name = match.groups()
        if group_name is not None:
            if group_name not in groups:
                raise InputError(f"{sdc_path}: ${group_name} is not a set of ports")
            patterns = " ".join(groups[group_name])
        delays.append((kind, bound, float(value), patterns.split()))
    for key in ("period", "setup", "hold"):
        if key not in clock:
            raise InputError(f"{sdc_path}: no core_clk {key}")
    return delays, clock


def sdc_value(delays, port, kind, bound):
    values = {value for delay_kind, delay_bound, value, patterns in delays
              if delay_kind == kind and delay_bound == bound
              and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)}
    if len(values) > 1:
        raise InputError(f"{port}: {kind} {bound} delays {sorted(values)} in the constraints")
    return values.pop() if values else None


def check_budgets(report, plan_path, sdc_path, placement):
    terms, rows = plan_budgets(plan_path)
    delays, clock = sdc_delays(sdc_path)
    for ports, maximum, minimum in rows:
        for port, direction in ports:
            kind = "input" if direction == "in" else "output"
            found = (sdc_value(delays, port, kind, "max"), sdc_value(delays, port, kind, "min"))
            value = "none" if None in found else f"{found[0]:g} / {found[1]:g} ps"
            report.line(f"budget {port} ({direction})", value, f"plan {maximum:g} / {minimum:g} ps",
                        found == (maximum, minimum))

    # a slice to the next: X + Y >= T - U + C + S
    chain_out = sdc_value(delays, "col_out", "output", "max")
    chain_in = sdc_value(delays, "col_in", "input", "max")
    need = terms["T"] - terms["U"] + terms["C"] + terms["S"]
    if chain_out is None or chain_in is None:
        report.missing("budget slice to slice", f">= {need:g} ps", "col_in or col_out has no delay")
    else:
        report.line("budget slice to slice", f"{chain_out + chain_in:g} ps", f">= {need:g} ps",
                    chain_out + chain_in >= need)

    # a slice to a tile port on the west edge: the tile's 360 ps, E and S
    west = sdc_value(delays, "ing_data", "input", "max")
    need = 360.0 + terms["E"] + terms["S"]
    report.line("budget west edge", "none" if west is None else f"{west:g} ps", f"= {need:g} ps", west == need)

    # the four placed contexts: channels no wider than C's, pins at the same x
    if isinstance(placement, str):
        report.missing("budget channels between slices", f"<= {CHANNEL_UM:g} um, same x", placement)
        return terms
    die, slices = placement
    ordered, gaps = channels(slices)
    widest = max(gap for name, gap in gaps)
    offsets = {round(slices[name][0], 3) for name in ordered}
    report.line("budget channels between slices", f"{widest:.2f} um, {len(offsets)} x", f"<= {CHANNEL_UM:g} um, 1 x",
                widest <= CHANNEL_UM and len(offsets) == 1)
    return terms


# partition budgets in the four placed contexts, from the top's timing with the slice as its view

def read_context(path):
    if not path.is_file():
        raise InputError(f"missing {path}")
    context = {"clock": {}, "pins": []}
    for line in path.read_text().splitlines():
        words = line.split()
        try:
            if words[0] in ("wires", "internal", "top") and len(words) == 2:
                context[words[0]] = words[1] if words[0] == "wires" else float(words[1])
            elif words[0] == "clock" and len(words) == 3:
                context["clock"][words[1]] = float(words[2])
            elif words[0] == "pin" and len(words) == 8 and words[3] in ("input", "output"):
                context["pins"].append((words[1], words[2], words[3], *(float(word) for word in words[4:])))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise InputError(f"{path}: unparsed line '{line[:60]}'") from None
    for key in ("wires", "internal", "top"):
        if key not in context:
            raise InputError(f"{path}: no {key} line")
    missing = [name for name in SLICES if name not in context["clock"]]
    if missing:
        raise InputError(f"{path}: no clock arrival at {', '.join(missing)}")
    return context


def context_margins(context, delays, clock, corner):
    """Margins of every timed slice pin against its budget: positive where the budget holds."""
    margins = []
    untimed = 0
    for instance, pin, direction, arrival_max, arrival_min, required_max, required_min in context["pins"]:
        port = pin.split("[")[0]
        kind = direction
        mean = context["clock"][instance] + context["internal"]
        for bound in ("max", "min"):
            budget = sdc_value(delays, pin, kind, bound)
            if budget is None:
                continue
            if kind == "input":
                arrival = arrival_max if bound == "max" else arrival_min
                if not math.isfinite(arrival):
                    untimed += 1
                    continue
                delay = arrival - mean
                margin = budget - delay if bound == "max" else delay - budget
            else:
                required = required_max if bound == "max" else required_min
                if not math.isfinite(required):
                    untimed += 1
                    continue
                if bound == "max":
                    delay = mean + clock["period"] - clock["setup"] - required
                    margin = budget - delay
                else:
                    delay = mean + clock["hold"] - required
                    margin = delay - budget
            margins.append((margin, instance, port, pin, kind, bound, corner, delay, budget))

    # The foreign bus only passes through a slice, so its input and output budgets hold as a pair:
    # a late input is covered by an output that is needed late. Each bit is judged by the sum.
    paired = {}
    for entry in margins:
        if entry[2] in FEEDTHROUGH:
            bit = entry[3][len(entry[2]):]
            paired.setdefault((entry[1], bit, entry[5]), []).append(entry)
    margins = [entry for entry in margins if entry[2] not in FEEDTHROUGH]
    for (instance, bit, bound), pair in paired.items():
        if len(pair) == 2:
            margin = pair[0][0] + pair[1][0]
            delay = sum(entry[7] for entry in pair)
            budget = sum(entry[8] for entry in pair)
            margins.append((margin, instance, "fbus_in+fbus_out", f"fbus{bit}", "pair", bound, corner, delay, budget))
        else:
            margins += pair
    return margins, untimed


def check_contexts(report, budgets, sdc_paths, spread_limit):
    for mode, sdc_path in sdc_paths.items():
        delays, clock = sdc_delays(sdc_path)
        margins = []
        untimed = {}
        spreads = []
        wires = set()
        for corner in ("slow", "fast"):
            context = read_context(budgets / f"{mode}_{corner}.txt")
            wires.add(context["wires"])
            found, count = context_margins(context, delays, clock, corner)
            margins += found
            untimed[corner] = count
            means = [context["top"]] + [context["clock"][name] + context["internal"] for name in SLICES]
            spreads.append((max(means) - min(means), corner))
        note = "" if wires == {"extracted"} else ", top wires estimated"

        for instance in SLICES:
            mine = [entry for entry in margins if entry[1] == instance]
            if not mine:
                report.missing(f"budget {mode} {instance}", "the slice's port delays", "no timed pin")
                continue
            worst = min(mine)
            value = f"{worst[0]:+.1f} ps at {worst[3]} {worst[5]} {worst[6]}"
            report.line(f"budget {mode} {instance}", value, f"the slice's port delays{note}", worst[0] >= 0)
            ports = {}
            for entry in mine:
                key = (entry[2], entry[4], entry[5])
                if entry[0] < 0 and (key not in ports or entry[0] < ports[key][0]):
                    ports[key] = entry
            for (port, kind, bound), entry in sorted(ports.items()):
                margin, _, _, pin, _, _, corner, delay, budget = entry
                print(f"      {port} ({kind} {bound}): {delay:.1f} ps against {budget:g} ps at {pin} {corner}")
        print(f"      {mode}: pins without a timed path {untimed['slow']} at slow, {untimed['fast']} at fast")

        spread, corner = max(spreads)
        report.line(f"budget {mode} clock spread, views", f"{spread:.1f} ps ({corner})", f"<= S = {spread_limit:g} ps{note}",
                    spread <= spread_limit)


# clock spread in flat timing, where every register of both levels is timed in its place

def check_flat_spread(report, flat, spread_limit):
    spreads = []
    wires = set()
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            path = flat / f"{mode}_{corner}.figures"
            if not path.is_file():
                raise InputError(f"missing {path}")
            means = {}
            for line in path.read_text().splitlines():
                words = line.split()
                if len(words) != 2:
                    raise InputError(f"{path}: unparsed line '{line[:60]}'")
                if words[0] == "tile_wires":
                    wires.add(words[1])
                if words[0].startswith("clock_mean_"):
                    means[words[0][len("clock_mean_"):-len("_ps")]] = float(words[1])
            missing = [name for name in SLICES + ["top"] if name not in means]
            if missing:
                raise InputError(f"{path}: no mean clock arrival of {', '.join(missing)}")
            early = min(means, key=means.get)
            late = max(means, key=means.get)
            spreads.append((means[late] - means[early], f"{mode} {corner}, {early} to {late}"))
    spread, where = max(spreads)
    note = "" if wires == {"extracted"} else ", top wires estimated"
    report.line("budget clock spread, flat", f"{spread:.1f} ps ({where})", f"<= S = {spread_limit:g} ps{note}",
                spread <= spread_limit)


# static IR drop of a level from its sign-off run, for the layout that is built now

def level_ir(signoff, build, level):
    path = signoff / level / "report.json"
    if not path.is_file():
        raise InputError(f"missing {path}")
    report = json.loads(path.read_text())
    checks = report.get("checks") or {}
    if "ir" not in checks:
        raise InputError(f"{path}: the ir check did not run")
    figures = report.get("figures") or {}
    if "ir_drop_pct" not in figures:
        raise InputError(f"{path} has no ir_drop_pct")
    layout = build / level / "final.def"
    recorded = {Path(name).name: digest for name, digest in (report.get("inputs") or {}).items()}
    if "final.def" not in recorded:
        raise InputError(f"{path} names no final.def among its inputs")
    if not layout.is_file():
        raise InputError(f"missing {layout}")
    digest = hashlib.sha256()
    with open(layout, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    if digest.hexdigest() != recorded["final.def"]:
        raise InputError(f"{path} was made from another {layout}")
    return float(figures["ir_drop_pct"])


def limit_ir(limits_path):
    if not limits_path.is_file():
        raise InputError(f"missing {limits_path}")
    limits = tomllib.loads(limits_path.read_text()).get("limits") or {}
    if "ir_drop_pct" not in limits:
        raise InputError(f"{limits_path} sets no ir_drop_pct")
    return float(limits["ir_drop_pct"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff"), help="sign-off output folders")
    parser.add_argument("--limits", type=Path, default=Path("signoff"), help="folder of the limits files")
    parser.add_argument("--tile-def", type=Path, help="placed tile DEF")
    parser.add_argument("--slice-lef", type=Path, help="the slice's LEF view, for its size")
    parser.add_argument("--tile-netlist", type=Path)
    parser.add_argument("--slice-netlist", type=Path)
    parser.add_argument("--budgets", type=Path, help="timing of the slice pins in the placed top")
    parser.add_argument("--flat", type=Path, help="figures of the flat timing runs")
    parser.add_argument("--plan", type=Path, default=Path("doc/plan.rst"))
    parser.add_argument("--slice-sdc", type=Path, default=Path("constraints/xbar_slice_func.sdc"))
    parser.add_argument("--slice-shift-sdc", type=Path, default=Path("constraints/xbar_slice_shift.sdc"))
    parser.add_argument("--fbus-bits", type=int, default=FBUS_BITS)
    arguments = parser.parse_args()
    report = Report()

    # Slice utilisation by cells and macros at placement, where the plan sets the outline. Later
    # stages add the clock tree and repair buffers.
    try:
        stage, figures = read_figures(arguments.build, "xbar_slice", ("place",))
        value = figure(figures, "utilisation_pct", stage)
        later = ""
        try:
            last, last_figures = read_figures(arguments.build, "xbar_slice")
            if last != stage:
                later = f", {figure(last_figures, 'utilisation_pct', last):.1f}% ({last})"
        except InputError:
            pass
        report.line("xbar_slice utilisation", f"{value:.1f}% ({stage}){later}",
                    f"{UTILISATION:g} +- {UTILISATION_TOLERANCE:g}% at placement",
                    abs(value - UTILISATION) <= UTILISATION_TOLERANCE)
    except InputError as error:
        report.missing("xbar_slice utilisation", f"{UTILISATION:g}%", str(error))

    # SLVT share of each level, at its latest stage
    for level in LEVELS:
        try:
            stage, figures = read_figures(arguments.build, level)
            value = figure(figures, "slvt_pct", stage)
            report.line(f"{level} SLVT cells", f"{value:.1f}% ({stage})", f"<= {SLVT_PCT:g}%", value <= SLVT_PCT)
        except InputError as error:
            report.missing(f"{level} SLVT cells", f"<= {SLVT_PCT:g}%", str(error))

    # The drops of the two levels add, so each level's sign-off limit is its share of the whole.
    shares = {}
    for level in LEVELS:
        try:
            shares[level] = limit_ir(arguments.limits / f"{level}.limits.toml")
        except (InputError, tomllib.TOMLDecodeError) as error:
            report.missing(f"{level} IR limit", f"{IR_PCT[level]:g}%", str(error))
    if len(shares) == len(LEVELS):
        value = " + ".join(f"{shares[level]:g}" for level in LEVELS) + "%"
        report.line("IR split in the limits", value, f"{IR_PCT['xbar_slice']:g} + {IR_PCT['xbar_tile']:g}% <= {IR_TOTAL:g}%",
                    all(shares[level] == IR_PCT[level] for level in LEVELS) and sum(shares.values()) <= IR_TOTAL)
    drops = {}
    for level in LEVELS:
        limit = f"<= {IR_PCT[level]:g}%"
        try:
            drops[level] = level_ir(arguments.signoff, arguments.build, level)
            report.line(f"{level} IR drop", f"{drops[level]:.2f}%", limit, drops[level] <= IR_PCT[level])
        except (InputError, ValueError) as error:
            report.missing(f"{level} IR drop", limit, str(error))
    if len(drops) == len(LEVELS):
        total = sum(drops.values())
        report.line("IR drop of both levels", f"{total:.2f}%", f"<= {IR_TOTAL:g}%", total <= IR_TOTAL)
    else:
        report.missing("IR drop of both levels", f"<= {IR_TOTAL:g}%", "a level has no figure")

    # placed tile: outline and channels
    placement = "no placed tile"
    try:
        if arguments.tile_def is None:
            raise InputError("no placed tile DEF given")
        if arguments.slice_lef is None:
            raise InputError("no LEF of the slice given")
        placement = read_placement(arguments.tile_def, arguments.slice_lef)
    except InputError as error:
        placement = str(error)
    if isinstance(placement, str):
        report.missing("xbar_tile aspect", f"{ASPECT:g} +- {ASPECT_TOLERANCE:g}", placement)
        report.missing("xbar_tile channels", f"<= {CHANNEL_UM:g} um", placement)
    else:
        die, slices = placement
        width, height = die[2] - die[0], die[3] - die[1]
        aspect = height / width
        report.line("xbar_tile aspect", f"{aspect:.2f} ({width:.1f} x {height:.1f} um)",
                    f"{ASPECT:g} +- {ASPECT_TOLERANCE:g}", abs(aspect - ASPECT) <= ASPECT_TOLERANCE)
        ordered, gaps = channels(slices)
        for name, gap in gaps:
            report.line(f"xbar_tile channel {name}", f"{gap:.2f} um", f"<= {CHANNEL_UM:g} um", 0 <= gap <= CHANNEL_UM)

    # foreign bus flop stages
    try:
        if arguments.tile_netlist is None:
            raise InputError("no tile netlist given")
        counts = fbus_stages(arguments.tile_netlist, arguments.slice_netlist, arguments.fbus_bits)
        value = ", ".join(f"{count} stages x {bits}" for count, bits in sorted(counts.items()))
        report.line("foreign bus stages", value, f"{FBUS_STAGES} on all {arguments.fbus_bits} bits",
                    counts == {FBUS_STAGES: arguments.fbus_bits})
    except InputError as error:
        report.missing("foreign bus stages", f"{FBUS_STAGES} on all {arguments.fbus_bits} bits", str(error))

    # partition budgets: the plan against the constraints, then in the four placed contexts
    terms = None
    try:
        terms = check_budgets(report, arguments.plan, arguments.slice_sdc, placement)
    except InputError as error:
        report.missing("partition budgets", "the plan's", str(error))
    try:
        if arguments.budgets is None:
            raise InputError("no timing of the placed top given")
        if terms is None:
            raise InputError("the plan's terms were not read")
        check_contexts(report, arguments.budgets, {"func": arguments.slice_sdc, "shift": arguments.slice_shift_sdc},
                       terms["S"])
    except InputError as error:
        report.missing("budgets in the placed contexts", "the slice's port delays", str(error))
    try:
        if arguments.flat is None:
            raise InputError("no flat timing figures given")
        if terms is None:
            raise InputError("the plan's terms were not read")
        check_flat_spread(report, arguments.flat, terms["S"])
    except InputError as error:
        report.missing("budget clock spread, flat", "<= S", str(error))

    verdict = "PASS" if report.failed == 0 and report.unmeasured == 0 else "FAIL"
    print(f"{verdict} targets: {report.failed} failed, {report.unmeasured} not measured")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
