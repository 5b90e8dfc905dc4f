#!/usr/bin/env python3
# Figures of the integration notes
import argparse
import hashlib
import json
import os
import re
import sys
import textwrap

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--database", required=True)
parser.add_argument("--handoff", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--clock-logs", required=True)
parser.add_argument("--drop-log", required=True)
parser.add_argument("--spares", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

script = "scripts/integration_tables.py"
corners = ("SS", "TT", "FF")
clock_corners = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
clocks = ("clk", "reg_clk")
control_pins = ("clk", "reg_clk", "rst_n", "reg_rst_n")


class Missing(Exception):
    pass


def log(message):
    print(f"integration_tables: {message}", flush=True)


def read_text(path):
    if not os.path.isfile(path):
        raise Missing(f"{path} does not exist")
    with open(path) as stream:
        return stream.read()


def paragraph(text):
    return textwrap.fill(text, width=78) + "\n"


def number(value, digits=1):
    return f"{value:,.{digits}f}"


def list_table(caption, header, rows, widths=None):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(lines) + "\n"


# Sign-off report
def load_report():
    try:
        report = json.loads(read_text(arguments.report))
    except json.JSONDecodeError as error:
        raise Missing(f"{arguments.report} is not JSON: {error}")
    if report.get("verdict") != "PASS":
        raise Missing(f"{arguments.report} has verdict {report.get('verdict')!r}, not PASS")
    if report.get("release") is not True:
        raise Missing(f"{arguments.report} is not of a release run (signoff run --release)")
    return report


def check(report, name):
    entry = report.get("checks", {}).get(name)
    if entry is None:
        raise Missing(f"the report has no {name} check")
    if entry.get("status") != "pass":
        raise Missing(f"the report's {name} check is {entry.get('status')!r}, not pass")
    return entry


def figure(entry, name):
    value = entry.get("figures", {}).get(name, {}).get("value")
    if not isinstance(value, (int, float)):
        raise Missing(f"the report has no figure {name}")
    return float(value)


def item(entry, name):
    for candidate in entry.get("items", []):
        if candidate.get("name") == name:
            return candidate.get("text", "")
    raise Missing(f"the report has no item {name}")


def checksum(path):
    digest = hashlib.sha256()
    if not os.path.isfile(path):
        raise Missing(f"{path} does not exist")
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signed_off(report, path, suffix):
    return checksum(path) in [value for name, value in report.get("inputs", {}).items() if name.endswith(suffix)]


def database_matches(report):
    if not signed_off(report, arguments.database, ".odb"):
        raise Missing(f"{arguments.database} is not the database that the report signed off")
    return f"{os.path.basename(arguments.database)} is the signed-off database"


# The hand-off layout is a copy of the flow's GDS, which ties the views to the signed-off run
def handoff_matches(report):
    layout = os.path.join(arguments.handoff, "siov_engine.gds")
    if not signed_off(report, layout, ".gds"):
        raise Missing(f"{layout} is not the layout that the report signed off")
    log("hand-off layout is the signed-off GDS")
    return None


# Run name for the prose
def run_names(report):
    return (f".. |figures_run| replace:: ``{arguments.run}``\n"
            f".. |figures_verdict| replace:: SIGNOFF {report['verdict']}\n")


# Power
def power(report):
    entry = check(report, "power")
    total = figure(entry, "power_mw")
    leakage = figure(entry, "leakage_power_mw")
    text = item(entry, "total")
    match = re.match(r"([\d.]+) mW on the run test=(\S+), mode (\S+), corner (\S+)$", text)
    if not match:
        raise Missing(f"power item 'total' not understood: {text!r}")
    bench, mode, corner = match.group(2, 3, 4)
    parts = [("SRAMs, from their Liberty views", "macro_power_mw"), ("Clock network", "clock_power_mw"),
             ("Registers", "sequential_power_mw"), ("Combinational logic", "combinational_power_mw"),
             ("Pads", "pad_power_mw")]
    values = [(label, figure(entry, name)) for label, name in parts]
    if abs(sum(value for _, value in values) - total) > 0.05:
        raise Missing(f"power groups add up to {sum(v for _, v in values):.2f} mW, the total is {total:.2f} mW")

    # The block has no pads, so a zero pad group is left out of the table
    rows = [[label, number(value)] for label, value in values if not (label == "Pads" and value == 0.0)]
    rows.append([f"Total, leakage {number(leakage)} mW of it", number(total)])
    macro = dict(values)["SRAMs, from their Liberty views"]
    clock_periods = []
    for clock in clocks:
        period = item(entry, f"period/{clock}")
        found = re.search(r"runs \S+ at ([\d.]+) ns", period)
        if not found:
            raise Missing(f"power item 'period/{clock}' not understood: {period!r}")
        clock_periods.append(f"{1000.0 / float(found.group(1)):.0f} MHz on ``{clock}``")
    text = paragraph(f"These are the sign-off figures of run ``{arguments.run}`` at {corner}, for the ``{bench}`` "
                     f"bench run in the ``{mode}`` mode with {' and '.join(clock_periods)}.") + "\n"
    text += list_table(f"Power, run ``{arguments.run}``", ["Part", "Power (mW)"], rows)
    log(f"power: {total:.2f} mW at {corner}, {macro:.2f} mW of it in the SRAMs")
    return text


# Static drop
def drop(report):
    entry = check(report, "ir")
    rows = []
    worst = {}
    for net in ("VDD", "VSS"):
        text = item(entry, f"drop/{net}")
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)$", text)
        if not match:
            raise Missing(f"ir item 'drop/{net}' not understood: {text!r}")
        percent, limit, millivolts = (float(value) for value in match.group(1, 2, 3))
        worst[net] = (percent, limit, millivolts, match.group(4), float(match.group(5)), float(match.group(6)))

    # Supply and power of the analysis, from its own log
    analysis = read_text(arguments.drop_log)
    supply = re.search(r"^Supply voltage\s*:\s*([-\d.eE+]+) V", analysis, re.M)
    power_watts = re.search(r"^Total power\s*:\s*([-\d.eE+]+) W", analysis, re.M)
    if not supply or not power_watts:
        raise Missing(f"{arguments.drop_log} has no supply voltage or total power line")
    volts = float(supply.group(1))
    if volts <= 0:
        raise Missing(f"{arguments.drop_log} gives a supply of {volts} V")

    # The log rounds the power to three digits
    analysed_mw = float(power_watts.group(1)) * 1000
    signed_off_mw = report.get("figures", {}).get("power_mw")
    if not isinstance(signed_off_mw, (int, float)):
        raise Missing("the report has no figure power_mw")
    if abs(analysed_mw - signed_off_mw) > 0.01 * signed_off_mw:
        raise Missing(f"the drop analysis used {analysed_mw:.1f} mW, the power check gives {signed_off_mw:.1f} mW")

    for net in ("VDD", "VSS"):
        percent, limit, millivolts, instance, x, y = worst[net]
        margin = limit - percent
        rows.append([net, f"{percent:.2f} ({millivolts:.1f} mV)", f"{limit:.1f} ({limit * volts * 10:.1f} mV)",
                     f"{margin:.2f} ({margin * volts * 10:.1f} mV)", f"``{instance}`` at ({x:.1f}, {y:.1f}) um"])
    notes = entry.get("notes", [])
    ideal = "over its eight M9 pins" if any("8 pin shapes on M9" in note for note in notes) else "at its pins"
    text = paragraph(f"The static drop of run ``{arguments.run}`` was analysed at {volts:g} V and "
                     f"{signed_off_mw:.1f} mW, the total of the power table, with each net held ideal "
                     f"{ideal}. The top's grid may add the difference between the budget and the block's own "
                     "drop, up to the block's pins.") + "\n"
    text += list_table(f"Static drop, run ``{arguments.run}``",
                       ["Net", "Worst drop (%)", "Budget (%)", "Left for the top (%)", "Worst at"], rows,
                       widths=[8, 18, 16, 18, 40])
    log(f"drop: VDD {worst['VDD'][0]:.2f} %, VSS {worst['VSS'][0]:.2f} % at {volts:g} V")
    return text


# Scan chains
def scan_chains():
    lengths = {}
    domain = {}
    header_seen = False
    for number_of_line, line in enumerate(read_text(arguments.chains).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split("\t")
        if words[:4] == ["chain", "position", "clock", "instance"]:
            header_seen = True
            continue
        if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
            raise Missing(f"{arguments.chains} line {number_of_line} not understood: {line[:80]!r}")
        chain = int(words[0])
        lengths[chain] = lengths.get(chain, 0) + 1
        if domain.setdefault(chain, words[2]) != words[2]:
            raise Missing(f"chain {chain} mixes clocks {domain[chain]} and {words[2]}")
    if not header_seen or not lengths:
        raise Missing(f"{arguments.chains} has no chain table")
    if sorted(lengths) != list(range(len(lengths))):
        raise Missing(f"{arguments.chains} skips chain numbers: {sorted(lengths)}")

    # Group the chains that share a clock and a length
    groups = {}
    for chain in sorted(lengths):
        groups.setdefault((domain[chain], lengths[chain]), []).append(chain)
    order = sorted(groups, key=lambda key: (clocks.index(key[0]) if key[0] in clocks else 9, min(groups[key])))
    rows = []
    for clock, length in order:
        chains = ", ".join(str(chain) for chain in groups[(clock, length)])
        rows.append([chains, f"``{clock}``", number(length, 0), "Inverted" if length % 2 else "As shifted in"])
    total = sum(lengths.values())
    text = paragraph(f"In run ``{arguments.run}`` the chain order file (``{os.path.basename(arguments.chains)}``) "
                     f"lists {number(total, 0)} flops in {len(lengths)} chains.") + "\n"
    text += list_table(f"Scan chains, run ``{arguments.run}``", ["Chains", "Clock", "Flops in each", "Output"], rows)
    log(f"scan: {len(lengths)} chains, {total} flops")
    return text


# Spare cells from the list of the signed-off database
def spares():
    kinds = {}
    groups = set()
    total = None
    touch = {"gates": [0, 0], "flops": [0, 0]}
    pattern = re.compile(r"^spare_c(\d+)r(\d+)_([a-z0-9]+)(?:_\d+)?$")
    for number_of_line, line in enumerate(read_text(arguments.spares).splitlines(), 1):
        words = line.split("\t")
        if words[0] == "cells" and len(words) == 2 and words[1].isdigit():
            total = int(words[1])
            continue
        match = pattern.match(words[0])
        if len(words) != 5 or not match or words[4] not in ("0", "1"):
            raise Missing(f"{arguments.spares} line {number_of_line} not understood: {line[:80]!r}")
        groups.add(match.group(1, 2))
        kind = match.group(3)
        master, count = kinds.setdefault(kind, [words[1], 0])
        if master != words[1]:
            raise Missing(f"spare kind {kind} has two masters, {master} and {words[1]}")
        kinds[kind][1] += 1
        touch["flops" if master.startswith("SDF") else "gates"][int(words[4])] += 1
    if total is None or not kinds:
        raise Missing(f"{arguments.spares} has no spare cells or no cell count")
    rows = []
    for kind, (master, count) in kinds.items():
        if count % len(groups):
            raise Missing(f"{count} spare {kind} cells do not divide among {len(groups)} groups")
        rows.append([f"``{kind}``", f"``{master}``", number(count // len(groups), 0), number(count, 0)])
    spare = sum(count for kind, (master, count) in kinds.items() if kind != "tielo")
    ties = sum(count for kind, (master, count) in kinds.items() if kind == "tielo")
    text = paragraph(f"The signed-off database of run ``{arguments.run}`` holds {number(spare, 0)} spare cells "
                     f"and {number(ties, 0)} tie cells in {len(groups)} groups, {100 * spare / total:.2f}% of its "
                     f"{number(total, 0)} cells without taps and fill. {touch['gates'][1]} gates and ties are dont_touch, "
                     f"{touch['flops'][0]} flops are free and {touch['gates'][0] + touch['flops'][1]} cells "
                     f"are neither.") + "\n"
    text += list_table(f"Spare cells, run ``{arguments.run}``", ["Kind", "Cell", "Per group", "Total"], rows)
    log(f"spares: {spare} cells and {ties} ties in {len(groups)} groups of {total} cells")
    return text


# Port paths, flat block against the models
def read_path_figures(path, expected_first):
    figures = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if len(words) != 5 or words[1] not in ("setup", "clock_to_output"):
            raise Missing(f"{path}: line not understood: {line!r}")
        try:
            figures[tuple(words[:4])] = float(words[4])
        except ValueError:
            raise Missing(f"{path}: no number in {line!r}")
    if not figures or any(key[0] not in expected_first for key in figures):
        raise Missing(f"{path} holds no port path of {'/'.join(expected_first)}")
    return figures


def port_paths():
    work = os.path.join(arguments.handoff, "work")
    flat = read_path_figures(os.path.join(work, "flat_SS.txt"), ("plain", "derated"))
    models = {}
    for corner in corners:
        for (_, kind, clock, port), value in read_path_figures(os.path.join(work, f"model_{corner}.txt"),
                                                                   (corner,)).items():
            models[(corner, kind, clock, port)] = value
    names = {"setup": "Setup", "clock_to_output": "Clock to output"}
    rows = []
    worst = 0.0
    for derates, kind, clock, port in flat:
        if derates != "plain":
            continue
        key = (kind, clock, port)
        if ("derated",) + key not in flat:
            raise Missing(f"flat_SS.txt has no derated figure for {kind} {port}")
        row = [f"{names[kind]}, ``{port}`` (``{clock}``)", number(flat[("derated",) + key]), number(flat[("plain",) + key])]
        for corner in corners:
            if (corner,) + key not in models:
                raise Missing(f"model_{corner}.txt has no figure for {kind} {port}")
            row.append(number(models[(corner,) + key]))
        worst = max(worst, abs(models[("SS",) + key] - flat[("plain",) + key]))
        rows.append(row)
    text = list_table(f"Port paths, run ``{arguments.run}`` (ps)",
                      ["Path", "Flat SS, derated", "Flat SS", "Model SS", "Model TT", "Model FF"], rows)
    text += "\n" + paragraph(f"The SS model agrees with the flat block without derates within {worst:.1f} ps.")
    log(f"port paths: {len(rows)} paths, SS model within {worst:.1f} ps of the flat block")
    return text


# Pin positions from the hand-off facts
def read_facts():
    die = None
    ports = {}
    pattern = re.compile(r"^port (\{[^}]*\}|\S+) (INPUT|OUTPUT|INOUT) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$")
    dbu = None
    for line in read_text(os.path.join(arguments.handoff, "work", "facts.txt")).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "dbu":
            dbu = int(words[1])
        elif words[0] == "die":
            die = [int(word) for word in words[1:5]]
        elif words[0] == "port":
            match = pattern.match(line)
            if not match:
                raise Missing(f"facts.txt: port line not understood: {line!r}")
            ports[match.group(1).strip("{}")] = (match.group(2), match.group(3),
                                                 [int(value) for value in match.group(4, 5, 6, 7)])
    if dbu is None or die is None or not ports:
        raise Missing("facts.txt has no dbu, die or port lines")
    return dbu, die, ports


def edge_of(die, box):
    if box[0] == die[0]:
        return "West"
    if box[2] == die[2]:
        return "East"
    if box[1] == die[1]:
        return "South"
    if box[3] == die[3]:
        return "North"
    return None


def signal_pins(report):
    dbu, die, ports = read_facts()
    placement = check(report, "placement")
    for size, index in (("die_width_um", 2), ("die_height_um", 3)):
        if abs(figure(placement, size) - (die[index] - die[index - 2]) / dbu) > 0.001:
            raise Missing(f"facts.txt's die differs from the report's {size}")
    edges = {}
    depths = set()
    for name, (direction, layer, box) in ports.items():
        edge = edge_of(die, box)
        if edge is None:
            raise Missing(f"port {name} is on no die edge")
        edges.setdefault(edge, []).append((layer, box))
        depths.add((box[2] - box[0]) if edge in ("West", "East") else (box[3] - box[1]))
    rows = []
    for edge in ("West", "East", "South", "North"):
        pins = edges.get(edge, [])
        if not pins:
            continue
        layers = sorted({layer for layer, _ in pins}, key=lambda name: int(name[1:]) if name[1:].isdigit() else 99)
        if edge in ("West", "East"):
            centres = [(box[1] + box[3]) / 2 / dbu for _, box in pins]
            axis = "y"
        else:
            centres = [(box[0] + box[2]) / 2 / dbu for _, box in pins]
            axis = "x"
        rows.append([edge, number(len(pins), 0), ", ".join(layers), f"{axis} = {min(centres):.3f} to {max(centres):.3f}"])
    depth = ", ".join(f"{value / dbu:.2f}" for value in sorted(depths))
    text = list_table(f"Signal pins, run ``{arguments.run}``", ["Edge", "Pins", "Layers", "Span of the centres (um)"], rows)
    text += f"\nEach pin is {depth} um deep at the die edge.\n"
    log(f"signal pins: {len(ports)} on {len(rows)} edges")
    return text


# Clock and reset pins, position and capacitance from the timing models
def model_capacitance(corner, pin):
    path = os.path.join(arguments.handoff, f"siov_engine_{corner}.lib")
    text = read_text(path)
    units = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)", text)
    if not units:
        raise Missing(f"{path} does not give capacitance in fF")
    match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{[^{}]*?capacitance\s*:\s*([\d.]+)\s*;' % re.escape(pin), text)
    if not match:
        raise Missing(f"{path} has no capacitance for pin {pin}")
    return float(match.group(1))


def clock_pins():
    dbu, die, ports = read_facts()
    rows = []
    for pin in control_pins:
        if pin not in ports:
            raise Missing(f"facts.txt has no port {pin}")
        direction, layer, box = ports[pin]
        edge = edge_of(die, box)
        if edge in ("West", "East"):
            position = f"y = {(box[1] + box[3]) / 2 / dbu:.3f} um"
        else:
            position = f"x = {(box[0] + box[2]) / 2 / dbu:.3f} um"
        values = [model_capacitance(corner, pin) for corner in corners]
        rows.append([f"``{pin}``", f"{edge} edge, {layer}, {position}", ", ".join(f"{value:.2f}" for value in values)])
    text = list_table(f"Clock and reset pins, run ``{arguments.run}``",
                      ["Pin", "Position", "Input capacitance at SS, TT, FF (fF)"], rows, widths=[16, 44, 40])
    text += "\nThe capacitances are those of the run's timing models.\n"
    log(f"clock and reset pins: {len(rows)} pins, capacitance from 3 models")
    return text


# Insertion delay from the clock report, mean arrival from sign-off
def insertion_delay(report):
    rows = []
    found = {}
    pattern = re.compile(r"^CLOCK pass (\w+)\s+(\w+)\s+latency\s+([\d.]+) to\s+([\d.]+) ps .*skew\s+([\d.]+) ps")
    for name, corner in clock_corners:
        path = os.path.join(arguments.clock_logs, f"{name}.log")
        lines = read_text(path).splitlines()
        if f"CLOCK PASS {name}" not in lines:
            raise Missing(f"{path} has no CLOCK PASS line")
        for line in lines:
            match = pattern.match(line)
            if match and match.group(1) == name:
                found[(match.group(2), corner)] = [float(value) for value in match.group(3, 4, 5)]
    for clock in clocks:
        for name, corner in clock_corners:
            if (clock, corner) not in found:
                raise Missing(f"the clock report has no latency of {clock} at {name}")
            earliest, latest, skew = found[(clock, corner)]
            rows.append([f"``{clock}``", corner, f"{earliest:.1f}", f"{latest:.1f}", f"{skew:.1f}"])
    entry = check(report, "clocks")
    means = [figure(entry, f"clock_arrival_{clock}_func_SS_ns") * 1000 for clock in clocks]
    text = list_table(f"Insertion delay, run ``{arguments.run}``",
                      ["Clock", "Corner", "Earliest (ps)", "Latest (ps)", "Skew (ps)"], rows)
    text += "\n" + paragraph(f"Every port budget counts from the clock at the register nearest the mean arrival "
                            f"of its clock. At SS in ``{arguments.run}`` that mean is {means[0]:.1f} ps on ``clk`` "
                            f"and {means[1]:.1f} ps on ``reg_clk``.")
    log(f"insertion delay: {len(rows)} rows, mean arrival {means[0]:.1f} and {means[1]:.1f} ps at SS")
    return text


# Collect every section before writing any
sections = {}
problems = []
report = None
try:
    report = load_report()
    log(f"report {arguments.report}: verdict {report['verdict']}, release run")
    log(database_matches(report))
except Missing as error:
    problems.append(("report" if report is None else "database", str(error)))

steps = [("handoff", handoff_matches, True), ("run", run_names, True), ("power", power, True), ("ir_drop", drop, True), ("scan_chains", scan_chains, False),
         ("spares", spares, False),
         ("port_paths", port_paths, False), ("signal_pins", signal_pins, True), ("clock_pins", clock_pins, False),
         ("insertion_delay", insertion_delay, True)]
for name, step, needs_report in steps:
    if needs_report and report is None:
        continue
    try:
        body = step(report) if needs_report else step()
        if body is not None:
            sections[name] = body
    except Missing as error:
        problems.append((name, str(error)))

for name, message in problems:
    print(f"integration_tables: {name}: {message}")
if problems:
    print(f"INTEGRATION FAIL {len(problems)} sections not written, nothing changed in {arguments.out}")
    sys.exit(1)

os.makedirs(arguments.out, exist_ok=True)
for name, body in sections.items():
    path = os.path.join(arguments.out, f"{name}.rst")
    with open(path, "w") as stream:
        stream.write(f".. Generated by {script} (make integration-doc) from run {arguments.run}. "
                     "Do not edit by hand.\n\n")
        stream.write(body)
print(f"INTEGRATION PASS {len(sections)} include files of run {arguments.run} in {arguments.out}")
