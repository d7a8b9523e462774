#!/usr/bin/env python3
"""Compare a level's timing views with its own sign-off timing, corner by corner."""

import argparse
import fnmatch
import hashlib
import json
import math
import re
import sys
from pathlib import Path

CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}
KINDS = ("setup", "hold", "late_output", "early_output", "path")


class CheckError(Exception):
    pass


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError(f"unreadable Liberty text at offset {position}")
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token
    if position != len(text):
        raise CheckError(f"unreadable Liberty text at offset {position}")


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def walk(self, kind):
        for group in self.groups:
            if group.kind == kind:
                yield group
            yield from group.walk(kind)


def parse_group(stream, kind, args):
    group = Group(kind, args)
    while True:
        token = next(stream)
        if token == "}":
            return group
        name = token
        token = next(stream)
        if token == ":":
            value = []
            for token in stream:
                if token == ";":
                    break
                value.append(unquote(token))
            group.attributes[name] = " ".join(value)
        elif token == "(":
            values = []
            for token in stream:
                if token == ")":
                    break
                if token != ",":
                    values.append(unquote(token))
            token = next(stream)
            if token == "{":
                group.groups.append(parse_group(stream, name, values))
            elif token == ";":
                group.complex.setdefault(name, []).append(values)
            else:
                raise CheckError(f"unexpected '{token}' after {name}(...)")
        else:
            raise CheckError(f"unexpected '{token}' after {name}")


def read_liberty(path):
    stream = tokens(Path(path).read_text())
    try:
        kind = next(stream)
        if kind != "library" or next(stream) != "(":
            raise CheckError(f"{path}: no library group")
        name = unquote(next(stream))
        if next(stream) != ")" or next(stream) != "{":
            raise CheckError(f"{path}: malformed library header")
        return parse_group(stream, kind, [name])
    except StopIteration:
        raise CheckError(f"{path}: ends inside a group") from None


def time_scale(library):
    """Factor from the library's time unit to ps."""
    unit = library.attributes.get("time_unit", "1ns")
    match = re.fullmatch(r"(\d+(?:\.\d*)?)(ps|ns)", unit)
    if not match:
        raise CheckError(f"unknown time unit {unit}")
    return float(match.group(1)) * (1.0 if match.group(2) == "ps" else 1000.0)


def cap_scale(library):
    """Factor from the library's capacitance unit to fF."""
    unit = library.complex.get("capacitive_load_unit")
    if not unit:
        raise CheckError("no capacitive_load_unit")
    value, name = unit[0]
    factors = {"ff": 1.0, "pf": 1000.0}
    if name.lower() not in factors:
        raise CheckError(f"unknown capacitance unit {name}")
    return float(value) * factors[name.lower()]


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


def interpolate(axis, values, point):
    """Linear inside the axis, and along the end segments outside it, as timers do."""
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


class View:
    """One level's cell in one Liberty file, with its tables' axes in ps and fF."""

    def __init__(self, path, cell_name):
        self.path = path
        library = read_liberty(path)
        self.time = time_scale(library)
        self.cap = cap_scale(library)
        self.templates = {}
        for template in library.walk("lu_table_template"):
            variables = [template.attributes.get(f"variable_{n}") for n in (1, 2)]
            indices = [numbers(template.complex[f"index_{n}"][0][0]) if f"index_{n}" in template.complex else None
                       for n in (1, 2)]
            self.templates[template.name()] = (variables, indices)
        cells = [cell for cell in library.walk("cell") if cell.name() == cell_name]
        if len(cells) != 1:
            raise CheckError(f"{path}: {len(cells)} cells named {cell_name}")
        self.pins = {}
        for pin in cells[0].walk("pin"):
            self.pins[pin.name()] = pin

    def table_value(self, table, at):
        """A table's value in ps at the point given as {variable: value} in ps and fF."""
        if table.name() == "scalar":
            return numbers(table.complex["values"][0][0])[0] * self.time
        if table.name() not in self.templates:
            raise CheckError(f"{self.path}: unknown table template {table.name()}")
        variables, indices = self.templates[table.name()]
        axes = []
        for n, variable in enumerate(variables):
            if variable is None:
                continue
            own = table.complex.get(f"index_{n + 1}")
            axis = numbers(own[0][0]) if own else indices[n]
            scale = self.cap if "capacitance" in variable else self.time
            axes.append((variable, [value * scale for value in axis]))
        rows = [numbers(row) for row in table.complex["values"][0]]
        for variable, _ in axes:
            if variable not in at:
                raise CheckError(f"{self.path}: no point given for {variable}")
        if len(axes) == 1:
            return interpolate(axes[0][1], rows[0], at[axes[0][0]]) * self.time
        first = [interpolate(axes[1][1], row, at[axes[1][0]]) for row in rows]
        return interpolate(axes[0][1], first, at[axes[0][0]]) * self.time

    def arc(self, port, related, kind, at):
        """The arc's value in ps: the worse of its rise and fall tables."""
        pin = self.pins.get(port)
        if pin is None:
            raise CheckError(f"{self.path}: no pin {port}")
        timing_type, early, tables, pick = {
            "setup": ("setup_rising", False, ("rise_constraint", "fall_constraint"), max),
            "path": ("setup_rising", False, ("rise_constraint", "fall_constraint"), max),
            "hold": ("hold_rising", False, ("rise_constraint", "fall_constraint"), max),
            "late_output": ("rising_edge", False, ("cell_rise", "cell_fall"), max),
            "early_output": ("rising_edge", True, ("cell_rise", "cell_fall"), min),
        }[kind]
        found = []
        for timing in pin.walk("timing"):
            if timing.attributes.get("timing_type") != timing_type:
                continue
            if timing.attributes.get("related_pin") != related:
                continue
            # The view's early times stand in the timing group with an sdf_cond.
            if timing_type == "rising_edge" and ("sdf_cond" in timing.attributes) != early:
                continue
            values = [self.table_value(table, at) for table in timing.groups if table.kind in tables]
            if not values:
                raise CheckError(f"{self.path}: {timing_type} arc of {port} has no {' or '.join(tables)} table")
            found.append(pick(values))
        if not found:
            raise CheckError(f"{self.path}: no {timing_type} arc of {port} to {related}")
        return pick(found)

    def ports_without_arcs(self):
        return sorted(name for name, pin in self.pins.items() if not list(pin.walk("timing")))


# Sign-off

def ns_to_ps(text):
    try:
        return float(text) * 1000.0
    except ValueError:
        raise CheckError(f"not a number: {text}") from None


class Signoff:
    """What one sign-off timing session (one mode at one corner) says about the ports."""

    def __init__(self, folder):
        self.folder = folder
        self.clocks = {}
        self.uncertainty = {}
        self.delays = {}
        self.loads = {}
        self.references = {}
        self.slacks = []
        self.masters = {}
        self.derates = {}
        self.read_facts(folder / "sta.tsv")
        self.setup_paths = read_paths(folder / "setup.rpt")
        self.hold_paths = read_paths(folder / "hold.rpt")
        self.late_references = self.reference_arrivals(self.setup_paths)
        self.early_references = self.reference_arrivals(self.hold_paths)
        for clock, (pin, mean) in self.references.items():
            late = self.late_references.get(clock)
            early = self.early_references.get(clock)
            # Sign-off's reference time is the mean of the pin's early and late arrivals, so
            # the early one follows from the late one where no hold path reports it.
            if late is not None and early is not None and abs(late + early - 2 * mean) > 0.6:
                raise CheckError(f"{folder}: reference {pin} of {clock}: early {early:.1f} ps and late "
                                 f"{late:.1f} ps do not average to {mean:.1f} ps")

    def read_facts(self, path):
        if not path.is_file():
            raise CheckError(f"no sign-off report {path}")
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            try:
                self.read_fact(fields)
            except (IndexError, CheckError) as error:
                raise CheckError(f"{path}:{number}: unreadable line ({error}): {line[:120]}") from None
        for name in ("clocks", "slacks", "delays", "references"):
            if not getattr(self, name):
                raise CheckError(f"{path}: no {name} found")

    def read_fact(self, fields):
        kind = fields[0]
        if kind == "clock":
            self.clocks[fields[1]] = {"period": ns_to_ps(fields[2]), "source": fields[4]}
        elif kind == "reference":
            self.references[fields[1]] = (fields[2], ns_to_ps(fields[3]))
        elif kind == "slack":
            self.slacks.append({"side": fields[1], "check": fields[2], "slack": ns_to_ps(fields[4]),
                                "end": fields[5], "start": fields[6]})
        elif kind == "cell":
            for instance in fields[3:]:
                self.masters[instance] = fields[1]
        elif kind == "sdc" and fields[1] == "set_clock_uncertainty":
            side = fields[2].lstrip("-")
            self.uncertainty[(fields[4], side)] = ns_to_ps(fields[3])
        elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
            options = fields[3:]
            clock = options[options.index("-clock") + 1].removeprefix("clocks:")
            sides = [side for side in ("min", "max") if f"-{side}" in options] or ["min", "max"]
            ports = [field.removeprefix("ports:") for field in options if field.startswith("ports:")]
            if not ports:
                raise CheckError("no port")
            for port in ports:
                for side in sides:
                    self.delays.setdefault((port, side), []).append((clock, ns_to_ps(fields[2])))
        elif kind == "sdc" and fields[1] == "set_timing_derate":
            # Only the derates on every cell count here: they fall on a view's delay arcs.
            if not any(":" in field for field in fields[2:]) and "-net_delay" not in fields:
                for side in ("early", "late"):
                    if f"-{side}" in fields:
                        self.derates[side] = float(fields[fields.index(f"-{side}") + 1])
        elif kind == "sdc" and fields[1] == "set_load":
            ports = [field.removeprefix("ports:") for field in fields if field.startswith("ports:")]
            value = float([field for field in fields[2:] if re.fullmatch(r"[\d.]+", field)][0])
            for port in ports:
                self.loads[port] = value

    def reference_arrivals(self, paths):
        """Arrival in ps of each clock's reference pin, where a reported input path shows it."""
        arrivals = {}
        for path in paths:
            if path["reference"] is None:
                continue
            clock = path["start_clock"]
            pin, _ = self.references.get(clock, (None, None))
            name, time = path["reference"]
            if name == pin:
                arrivals[clock] = time
        return arrivals

    def clock_of(self, port, side):
        delays = self.delays.get((port, side), [])
        if len(delays) != 1:
            raise CheckError(f"{self.folder}: {len(delays)} {side} delays on {port}, where one is needed")
        return delays[0]

    def references_of(self, clock):
        if clock not in self.references:
            raise CheckError(f"{self.folder}: no reference arrival for {clock}")
        # Sign-off's reference time is the mean of the pin's early and late arrivals, so either
        # side gives the other: the late one from a setup path, or else the early one from a
        # hold path.
        mean = self.references[clock][1]
        if clock in self.late_references:
            late = self.late_references[clock]
            return late, 2 * mean - late
        if clock in self.early_references:
            early = self.early_references[clock]
            return 2 * mean - early, early
        raise CheckError(f"{self.folder}: no reported input path of {clock} shows its reference pin's arrival")

    def typical_only(self, pin, patterns):
        instance = pin.rsplit("/", 1)[0] if "/" in pin else ""
        master = self.masters.get(instance, "")
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)


PATH_LINE = re.compile(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)(?:\s+\((.*)\))?\s*$")
VALUE_LINE = re.compile(r"^\s+(-?[\d.]+)(?:\s+(-?[\d.]+))?\s+(?:[v^]\s+)?([A-Za-z].*?)\s*$")


def read_paths(path):
    """The reported paths that start at an input port, with the times that the arcs need."""
    if not path.is_file():
        raise CheckError(f"no sign-off report {path}")
    blocks = re.split(r"\n(?=Startpoint: )", path.read_text())
    paths = []
    for block in blocks:
        match = re.match(r"Startpoint: (\S+) \(input port clocked by (\S+)\)", block)
        if not match:
            continue
        port, clock = match.groups()
        lines = block.splitlines()
        try:
            paths.append(read_path(port, clock, lines))
        except (ValueError, IndexError, StopIteration) as error:
            raise CheckError(f"{path}: unreadable path from {port} ({error})") from None
    return paths


def read_path(port, clock, lines):
    path = {"port": port, "start_clock": clock, "reference": None, "clock_slew": None}
    rows = []
    for line in lines:
        match = PATH_LINE.match(line)
        if match:
            slew, delay, time, pin = match.group(3), match.group(4), match.group(5), match.group(7)
            rows.append(("pin", pin, float(slew) * 1000 if slew else None, float(time) * 1000, match.group(8),
                         float(delay) * 1000))
            continue
        match = VALUE_LINE.match(line)
        if match:
            first, second, text = match.groups()
            if second is None:
                rows.append(("value", text, None, float(first) * 1000, None))
            else:
                rows.append(("value", text, None, float(second) * 1000, float(first) * 1000))
    external = next(i for i, row in enumerate(rows) if row[0] == "value" and row[1] == "input external delay")
    previous = rows[external - 1]
    if previous[0] == "pin" and "/" in previous[1]:
        path["reference"] = (previous[1], previous[3])
    launch_clock_pin = next((row for row in rows[:external] if row[0] == "pin" and row[4] == "in"), None)
    if launch_clock_pin:
        path["clock_slew"] = launch_clock_pin[2]
        path["clock_driver_late"] = launch_clock_pin[5]
    data_pin = next(row for row in rows[external:] if row[0] == "pin" and row[1] == port)
    path["data_slew"] = data_pin[2]
    path["port_time"] = data_pin[3]
    arrival = next(row for row in rows if row[0] == "value" and row[1] == "data arrival time")
    path["arrival"] = arrival[3]
    capture = rows.index(arrival) + 1
    capture_rows = rows[capture:]
    edge = next(row for row in capture_rows if row[0] == "value" and row[1].startswith("clock ") and "edge" in row[1])
    path["capture_edge"] = edge[3]
    capture_port = next((row for row in capture_rows if row[0] == "pin" and row[4] == "in"), None)
    path["capture_clock_pin"] = capture_port
    path["clock_driver_early"] = capture_port[5] if capture_port else None
    pins = [row for row in capture_rows if row[0] == "pin"]
    path["capture_register"] = pins[-1] if pins else None
    setup = next((row for row in capture_rows if row[0] == "value" and row[1] == "library setup time"), None)
    path["library_setup"] = -setup[4] if setup else None
    return path


# Comparison

def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def check_layout(report, layout):
    """Sign-off's reports must be of the layout whose views are compared."""
    if not report.is_file():
        raise CheckError(f"no sign-off report {report}")
    inputs = json.loads(report.read_text()).get("inputs", {})
    suffix = "/" + "/".join(Path(layout).parts[-2:])
    matches = [digest for name, digest in inputs.items() if name.endswith(suffix)]
    if not matches:
        raise CheckError(f"{report} names no input ending in {suffix}")
    if file_sum(layout) not in matches:
        raise CheckError(f"sign-off in {report.parent} read another {suffix} than {layout}")


def matches(name, pattern):
    """A port pattern in shell style, where a bus bit such as tx_data[53] also names itself."""
    return name == pattern or fnmatch.fnmatchcase(name, pattern)


def compare(view, signoff, kind, pattern, typical_only):
    """One row: (kind, port, Liberty ps, sign-off ps, conditions, source)."""
    if kind == "path":
        candidates = [path for path in signoff.setup_paths if matches(path["port"], pattern)]
        if not candidates:
            raise CheckError(f"{signoff.folder}: no reported setup path from {pattern}")
        path = candidates[0]
        clock_pin = path["capture_clock_pin"]
        register = path["capture_register"]
        if clock_pin is None or register is None or path["library_setup"] is None:
            raise CheckError(f"{signoff.folder}: the path from {path['port']} has no clock port, register or setup time")
        related = clock_pin[1]
        latency = register[3] - clock_pin[3]
        value = path["arrival"] - path["port_time"] + path["library_setup"] - latency
        at = {"related_pin_transition": clock_pin[2], "constrained_pin_transition": path["data_slew"]}
        liberty = view.arc(path["port"], related, "setup", at)
        source = f"path to {register[1]}"
        estimate = signoff.typical_only(register[1], typical_only)
        return kind, path["port"], liberty, value, at, source, estimate

    side, check, field = {
        "setup": ("max", "setup", "start"),
        "hold": ("min", "hold", "start"),
        "late_output": ("max", "output setup", "end"),
        "early_output": ("min", "output hold", "end"),
    }[kind]
    ports = [name for name, pin in view.pins.items() if matches(name, pattern)
             and pin.attributes.get("direction") == ("input" if field == "start" else "output")]
    rows = [row for row in signoff.slacks
            if row["side"] == side and row["check"] == check and row[field] in ports]
    if not rows:
        raise CheckError(f"{signoff.folder}: no {check} slack on {pattern}")
    row = min(rows, key=lambda row: row["slack"])
    port = row[field]
    delay_side = "max" if side == "max" else "min"
    clock, delay = signoff.clock_of(port, delay_side)
    period = signoff.clocks[clock]["period"]
    related = signoff.clocks[clock]["source"]
    uncertainty = signoff.uncertainty.get((clock, "setup" if side == "max" else "hold"))
    if uncertainty is None:
        raise CheckError(f"{signoff.folder}: no uncertainty on {clock}")
    late, early = signoff.references_of(clock)
    slack = row["slack"]
    if kind == "setup":
        value = period - uncertainty - delay - late - slack
    elif kind == "hold":
        value = early + delay - uncertainty - slack
    elif kind == "late_output":
        value = period - uncertainty - delay + late - slack
    else:
        value = slack + early - delay + uncertainty
    clock_slew, data_slew, slew_port = port_slews(signoff, clock, port)
    if field == "start":
        at = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}
    else:
        if port not in signoff.loads:
            raise CheckError(f"{signoff.folder}: no load on {port}")
        at = {"input_net_transition": clock_slew, "total_output_net_capacitance": signoff.loads[port]}
    liberty = view.arc(port, related, kind, at)
    if kind in ("late_output", "early_output"):
        # The level's own SDC derates every cell, and a timer at the next level derates the
        # view's delay arcs the same way, but not its setup and hold checks.
        side = "late" if kind == "late_output" else "early"
        if side not in signoff.derates:
            raise CheckError(f"{signoff.folder}: no {side} cell derate")
        liberty *= signoff.derates[side]
    other = row["end"] if field == "start" else row["start"]
    source = f"slack {slack:.1f} ps, {'to' if field == 'start' else 'from'} {other}"
    if field == "start" and slew_port != port:
        source = f"data slew of {slew_port}; " + source
    estimate = signoff.typical_only(other, typical_only)
    return kind, port, liberty, value, at, source, estimate


def port_slews(signoff, clock, port):
    """Clock and data slews at the ports, from a reported input path of the clock: a setup
    path, or else a hold path of the same corner (the delays' derates leave slews alone)."""
    paths = [path for path in signoff.setup_paths if path["start_clock"] == clock and path["clock_slew"] is not None]
    if not paths:
        paths = [path for path in signoff.hold_paths if path["start_clock"] == clock and path["clock_slew"] is not None]
    if not paths:
        raise CheckError(f"{signoff.folder}: no reported input path of {clock} gives the slews at the ports")
    own = [path for path in paths if path["port"] == port]
    path = (own or paths)[0]
    return path["clock_slew"], path["data_slew"], path["port"]


def describe(at):
    parts = []
    for variable, value in at.items():
        unit = "fF" if "capacitance" in variable else "ps"
        label = {"related_pin_transition": "clock", "input_net_transition": "clock",
                 "constrained_pin_transition": "data", "total_output_net_capacitance": "load"}[variable]
        parts.append(f"{label} {value:.1f} {unit}")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="the level's cell name")
    parser.add_argument("--layout", required=True, help="the level's final DEF, which sign-off must have read")
    parser.add_argument("--signoff", required=True, type=Path, help="the level's sign-off folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--liberty", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--arc", nargs="+", required=True, metavar="KIND:PORTS",
                        help=f"kinds: {', '.join(KINDS)}; PORTS is a pattern, of which the port with the least slack is taken")
    parser.add_argument("--typical-only", nargs="*", default=[], metavar="CELL",
                        help="macros with a typical view alone, whose arcs are estimates")
    args = parser.parse_args()

    try:
        check_layout(args.signoff / "report.json", args.layout)
        arcs = []
        for text in args.arc:
            kind, _, pattern = text.partition(":")
            if kind not in KINDS or not pattern:
                raise CheckError(f"bad arc {text}")
            arcs.append((kind, pattern))
        print(f"Timing views of {args.level} against its sign-off timing, mode {args.mode}")
        print(f"Sign-off reports: {args.signoff}, of the layout {args.layout}")
        print()
        print("Sign-off values are implied by its slack with the port delays, uncertainty and reference arrival")
        print("of its constraints (no clock reconvergence credit), or read from a reported path from the clock")
        print("port's pin and the data port's pin on. Slack-based values include the delay of the driving cell")
        print("that sign-off puts on each input, the clock included, which grows with the port's load. Views are")
        print("read at sign-off's slews and load, where a reported path gives them, their clock-to-output arcs")
        print("with the level's cell derate, as a timer at the next level reads them. An input's slack-based value")
        print("follows the worst path that sign-off lists for some endpoint, so its own worst path may be hidden.")
        print("Times in ps; difference = view - sign-off. Rows marked 'estimate' rest on a macro with a")
        print("typical-only model.")
        rows = []
        without_arcs = None
        for text in args.liberty:
            corner, _, path = text.partition("=")
            if corner not in CORNERS or not path:
                raise CheckError(f"bad view {text}")
            view = View(path, args.level)
            signoff = Signoff(args.signoff / "timing" / args.mode / CORNERS[corner])
            print()
            print(f"{CORNERS[corner]}: {path}")
            for clock in sorted(signoff.references):
                if clock in signoff.late_references or clock in signoff.early_references:
                    late, early = signoff.references_of(clock)
                    pin, mean = signoff.references[clock]
                    print(f"  reference of {clock}: {pin}, mean {mean:.1f}, late {late:.1f}, early {early:.1f}")
                    drivers = [path for path in signoff.setup_paths if path["start_clock"] == clock
                               and path["clock_slew"] is not None and path["clock_driver_early"] is not None]
                    if drivers:
                        print(f"  driving cell on {clock}'s port: late {drivers[0]['clock_driver_late']:.1f}, "
                              f"early {drivers[0]['clock_driver_early']:.1f}")
            derates = ", ".join(f"{side} {value:.2f}" for side, value in sorted(signoff.derates.items()))
            print(f"  cell derates: {derates}")
            for kind, pattern in arcs:
                row = compare(view, signoff, kind, pattern, args.typical_only)
                rows.append((CORNERS[corner],) + row)
            if without_arcs is None:
                without_arcs = view.ports_without_arcs()

        print()
        header = f"{'corner':6} {'arc':12} {'port':16} {'view':>8} {'sign-off':>9} {'diff':>7}  at / from"
        print(header)
        print("-" * len(header))
        for corner, kind, port, liberty, value, at, source, estimate in rows:
            if not (math.isfinite(liberty) and math.isfinite(value)):
                raise CheckError(f"{corner} {kind} {port}: no finite value")
            note = " (estimate)" if estimate else ""
            print(f"{corner:6} {kind:12} {port:16} {liberty:8.1f} {value:9.1f} {liberty - value:7.1f}  "
                  f"{describe(at)}; {source}{note}")
        print()
        print(f"Pins without timing arcs in the view: {len(without_arcs)}")
        for line in range(0, len(without_arcs), 8):
            print("  " + " ".join(without_arcs[line:line + 8]))
        print()
        print(f"liberty_check: {len(rows)} arcs compared")
    except CheckError as error:
        print(f"FAIL liberty_check: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
