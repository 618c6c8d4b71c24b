# ============================================================================
# check_liberty_timing.py  Liberty port timing against the sign-off readings
# ============================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "liberty_timing.tcl")


class Unreadable(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================

TOKEN = re.compile(r'[ \t\r\f]*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\n)|(\n)|([(){}:;,])|([^\s(){}:;,"]+))', re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                return
            raise Unreadable(f"line {line}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        comment, string, joined, newline, mark, word = match.groups()
        if comment is not None:
            line += comment.count("\n")
        elif string is not None:
            yield line, "string", string[1:-1]
            line += string.count("\n")
        elif joined is not None:
            line += 1
        elif newline is not None:
            yield line, "newline", "\n"
            line += 1
        elif mark is not None:
            yield line, "mark", mark
        elif word is not None:
            yield line, "word", word


# Every statement must be a group, a simple attribute or a complex
# attribute, so that no line of the view goes unread
def parse_liberty(path):
    with open(path) as stream:
        stream_tokens = list(tokens(stream.read()))
    at = 0

    def peek(skip_lines=True):
        index = at
        while skip_lines and index < len(stream_tokens) and stream_tokens[index][1] == "newline":
            index += 1
        return index, (stream_tokens[index] if index < len(stream_tokens) else (None, None, None))

    def body(group, closing):
        nonlocal at
        while True:
            at, (line, kind, value) = peek()
            if kind is None:
                if closing:
                    raise Unreadable(f"group {group.kind} of line {group.line} is not closed")
                return
            if kind == "mark" and value == "}":
                if not closing:
                    raise Unreadable(f"line {line}: '}}' without a group")
                at += 1
                return
            if kind not in ("word", "string"):
                raise Unreadable(f"line {line}: statement starts with {value!r}")
            name = value
            at += 1
            at, (line, kind, value) = peek(skip_lines=False)
            if kind == "mark" and value == ":":
                at += 1
                words = []
                while True:
                    _, kind, value = stream_tokens[at] if at < len(stream_tokens) else (None, None, None)
                    if kind is None or kind == "newline" or (kind == "mark" and value in ";}"):
                        break
                    if kind == "mark":
                        raise Unreadable(f"line {line}: attribute {name} has {value!r} in its value")
                    words.append(value)
                    at += 1
                if kind == "mark" and value == ";":
                    at += 1
                if len(words) != 1:
                    raise Unreadable(f"line {line}: attribute {name} has {len(words)} values")
                group.simple.setdefault(name, []).append(words[0])
            elif kind == "mark" and value == "(":
                at += 1
                args = []
                while True:
                    at, (line, kind, value) = peek()
                    if kind is None:
                        raise Unreadable(f"line {line}: {name}( is not closed")
                    at += 1
                    if kind == "mark" and value == ")":
                        break
                    if kind == "mark" and value == ",":
                        continue
                    if kind == "mark":
                        raise Unreadable(f"line {line}: {name}( holds {value!r}")
                    args.append(value)
                at, (line, kind, value) = peek(skip_lines=False)
                if kind == "mark" and value == "{":
                    at += 1
                    child = Group(name, args, line)
                    body(child, True)
                    group.groups.append(child)
                elif kind == "mark" and value == ";":
                    at += 1
                    group.complex.setdefault(name, []).append(args)
                else:
                    raise Unreadable(f"line {line}: {name}(...) is followed by {value!r}")
            else:
                raise Unreadable(f"line {line}: {name} is followed by {value!r}")

    root = Group("file", [], 0)
    body(root, False)
    libraries = root.children("library")
    if len(libraries) != 1 or root.simple or root.complex or len(root.groups) != 1:
        raise Unreadable("the file does not hold exactly one library group")
    return libraries[0]


def unit_factor(text, units, what):
    match = re.fullmatch(r"\s*(1|10|100)\s*(\w+)\s*", text)
    if not match or match.group(2).lower() not in units:
        raise Unreadable(f"{what} {text!r} is not understood")
    return int(match.group(1)) * units[match.group(2).lower()]


def numbers(text, where):
    try:
        return [float(value) for value in text.replace(" ", "").split(",") if value != ""]
    except ValueError:
        raise Unreadable(f"{where}: {text!r} is not a list of numbers")


class View:
    def __init__(self, path, design):
        try:
            library = parse_liberty(path)
        except Unreadable as error:
            raise Unreadable(f"{path}: {error}")
        self.path = path
        self.time = unit_factor(library.simple.get("time_unit", ["1ns"])[0].strip('"'), {"ps": 1.0, "ns": 1000.0}, "time_unit")
        load = library.complex.get("capacitive_load_unit")
        if not load or len(load[0]) != 2:
            raise Unreadable("no capacitive_load_unit")
        self.load = unit_factor("".join(load[0]), {"ff": 1.0, "pf": 1000.0}, "capacitive_load_unit")
        self.templates = {}
        for template in library.children("lu_table_template"):
            variable = template.simple.get("variable_1", [None])[0]
            index = template.complex.get("index_1")
            self.templates[template.args[0]] = (variable, numbers(index[0][0], template.args[0]) if index else None)
        cells = [cell for cell in library.children("cell") if cell.args == [design]]
        if len(cells) != 1:
            raise Unreadable(f"{len(cells)} cells named {design}")
        self.pins = {}
        for pin in cells[0].children("pin") + [pin for bus in cells[0].children("bus") for pin in bus.children("pin")]:
            if len(pin.args) != 1 or pin.args[0] in self.pins:
                raise Unreadable(f"pin group of line {pin.line} is unnamed or repeated")
            self.pins[pin.args[0]] = pin

    def timing(self, port):
        if port not in self.pins:
            return None
        found = []
        for timing in self.pins[port].children("timing"):
            kind = timing.simple.get("timing_type", ["combinational"])[0]
            related = timing.simple.get("related_pin", [""])[0]
            found.append((kind, related, timing))
        return found

    # Pin capacitance in fF
    def capacitance(self, port):
        values = self.pins[port].simple.get("capacitance")
        if not values:
            raise Unreadable(f"pin {port} has no capacitance")
        try:
            return float(values[0]) * self.load
        except ValueError:
            raise Unreadable(f"pin {port} has capacitance {values[0]!r}")

    # Constraint in ps, from a scalar table
    def scalar(self, timing, table):
        groups = timing.children(table)
        if len(groups) != 1:
            return None
        values = groups[0].complex.get("values")
        if not values or len(values[0]) != 1:
            raise Unreadable(f"{table} of line {groups[0].line} has no single values string")
        found = numbers(values[0][0], f"line {groups[0].line}")
        if len(found) != 1:
            raise Unreadable(f"{table} of line {groups[0].line} holds {len(found)} values, one expected")
        return found[0] * self.time

    # Delay in ps at a load in fF, by linear lookup on the load axis as a
    # timer reads an NLDM table
    def lookup(self, timing, table, load_ff):
        groups = timing.children(table)
        if len(groups) != 1:
            return None
        group = groups[0]
        template = group.args[0] if group.args else ""
        variable, index = self.templates.get(template, (None, None))
        if template != "scalar" and variable != "total_output_net_capacitance":
            raise Unreadable(f"{table} of line {group.line} is not indexed by load")
        if "index_1" in group.complex:
            index = numbers(group.complex["index_1"][0][0], f"line {group.line}")
        values = group.complex.get("values")
        if not values or len(values[0]) != 1:
            raise Unreadable(f"{table} of line {group.line} has no single values string")
        values = numbers(values[0][0], f"line {group.line}")
        if template == "scalar" or len(values) == 1:
            return values[0] * self.time
        if not index or len(index) != len(values) or len(index) < 2:
            raise Unreadable(f"{table} of line {group.line} has {len(values)} values on {len(index or [])} loads")
        load = load_ff / self.load
        segment = 0
        while segment < len(index) - 2 and load > index[segment + 1]:
            segment += 1
        x0, x1 = index[segment], index[segment + 1]
        y0, y1 = values[segment], values[segment + 1]
        return (y0 + (y1 - y0) * (load - x0) / (x1 - x0)) * self.time


# ============================================================================
# Sign-off configuration
# ============================================================================

def read_config(path, seen=None):
    seen = seen or set()
    if path in seen:
        raise Unreadable(f"{path} includes itself")
    seen.add(path)
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    merged = {"mode": list(config.get("mode", [])),
              "port": list(config.get("timing", {}).get("port", [])),
              "clock": list(config.get("timing", {}).get("clock", []))}
    for included in config.get("include", []):
        inner = read_config(included, seen)
        for key in merged:
            merged[key] += inner[key]
    return merged


def port_setting(config, port, mode, key):
    for entry in config["port"]:
        if key not in entry:
            continue
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in entry["name"]):
            return entry[key]
    return None


def clock_period(config, clock, mode):
    for entry in config["clock"]:
        if clock in entry["name"] and ("modes" not in entry or mode in entry["modes"]):
            return entry["period_ns"] * 1000.0
    return None


# ============================================================================
# Sign-off readings
# ============================================================================

def run_session(args, corner, spef, libraries, mode, sdcs, ports):
    out = os.path.join(args.work, f"{mode}.{corner}.tsv")
    log = os.path.join(args.work, f"{mode}.{corner}.log")
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ, LIBERTY_DESIGN=args.design, LIBERTY_NETLIST=args.netlist,
                       LIBERTY_SPEF=spef, LIBERTY_MODE=mode, LIBERTY_SDC=" ".join(sdcs),
                       LIBERTY_LIBS=" ".join(libraries), LIBERTY_PORTS=" ".join(ports), LIBERTY_OUT=out)
    command = args.sta.split() + ["-no_splash", "-threads", str(args.threads), "-exit", SESSION]
    with open(log, "w") as stream:
        status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(log) as stream:
            tail = [line.rstrip() for line in stream if not line.startswith("Warning")][-5:]
        raise Unreadable(f"sta session {mode} {corner} stopped with status {status}: {' | '.join(tail)}")
    return read_readings(out)


def read_readings(path):
    if not os.path.exists(path):
        raise Unreadable(f"{path} was not written")
    readings = {"clock": {}, "reference": {}, "input": {}, "output": {}, "missing": [], "end": False}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if readings["end"]:
                    raise ValueError
                if kind == "mode" and len(fields) == 2:
                    readings["mode"] = fields[1]
                elif kind == "clock" and len(fields) >= 5:
                    readings["clock"][fields[1]] = (float(fields[2]), float(fields[3]), fields[4:])
                elif kind == "reference" and len(fields) == 5:
                    readings["reference"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
                elif kind == "input" and len(fields) == 6 and fields[5] == "none":
                    readings["input"][(fields[1], fields[3], fields[4])] = None
                elif kind == "input" and len(fields) == 8:
                    readings["input"][(fields[1], fields[3], fields[4])] = (fields[2], float(fields[5]), fields[6], fields[7])
                elif kind == "output" and len(fields) == 6 and fields[5] == "none":
                    readings["output"].setdefault(fields[1], {})
                elif kind == "output" and len(fields) == 7:
                    readings["output"].setdefault(fields[1], {})[(fields[3], fields[4])] = (fields[2], float(fields[5]), fields[6])
                elif kind == "missing" and len(fields) in (2, 3):
                    readings["missing"].append(fields[1])
                elif kind == "end" and len(fields) == 1:
                    readings["end"] = True
                else:
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path} line {number}: cannot read {line.rstrip()!r}")
    if not readings["end"]:
        raise Unreadable(f"{path} stops before its end line")
    return readings


# ============================================================================
# Comparison
# ============================================================================

EDGES = {"rising": "rise", "falling": "fall"}


def compare_input(view, readings, config, port, mode, corner, rows, failures):
    arcs = view.timing(port)
    clocks = {reading[0] for key, reading in readings["input"].items() if key[0] == port and reading}
    if len(clocks) != 1:
        failures.append(f"{port} {mode} {corner}: sign-off finds no check from the port against one clock")
        return
    clock = clocks.pop()
    period = clock_period(config, clock, mode)
    budget = port_setting(config, port, mode, "input_ns")
    if period is None or budget is None or clock not in readings["reference"] or clock not in readings["clock"]:
        failures.append(f"{port} {mode} {corner}: no period, budget or reference pin for clock {clock}")
        return
    sources = readings["clock"][clock][2]
    _, late, early = readings["reference"][clock]
    external = {"setup": late + budget[1] * 1000.0, "hold": early + budget[0] * 1000.0}
    # The falling edge keeps its place in the waveform of the session's
    # clock. Hold is checked one period before the setup edge.
    session_period, session_fall, _ = readings["clock"][clock]
    edge_times = {"rise": period, "fall": period * session_fall / session_period}

    for check in ("setup", "hold"):
        for edge in ("rise", "fall"):
            implied = None
            for kind, related, timing in arcs:
                match = re.fullmatch(rf"{check}_(rising|falling)", kind)
                if not match or related not in sources:
                    continue
                value = view.scalar(timing, f"{edge}_constraint")
                if value is None:
                    continue
                capture = edge_times[EDGES[match.group(1)]]
                if check == "setup":
                    slack = capture - external["setup"] - value
                else:
                    slack = external["hold"] - (capture - period) - value
                implied = slack if implied is None else min(implied, slack)
            reading = readings["input"].get((port, check, edge))
            arc = f"{check}_{edge}"
            if implied is None and reading is None:
                continue
            if implied is None:
                failures.append(f"{port} {mode} {corner} {arc}: the view has no {check} arc against {clock}")
                rows.append((port, mode, corner, arc, "slack", None, reading[1]))
            elif reading is None:
                failures.append(f"{port} {mode} {corner} {arc}: sign-off finds no {check} check")
                rows.append((port, mode, corner, arc, "slack", implied, None))
            else:
                rows.append((port, mode, corner, arc, "slack", implied, reading[1]))


def compare_output(view, readings, config, port, mode, corner, rows, failures):
    arcs = view.timing(port)
    paths = readings["output"].get(port, {})
    clocks = {reading[0] for reading in paths.values()}
    if len(clocks) != 1:
        failures.append(f"{port} {mode} {corner}: sign-off finds no register path to the port from one clock")
        return
    clock = clocks.pop()
    load = port_setting(config, port, mode, "load_ff")
    if load is None or clock not in readings["clock"]:
        failures.append(f"{port} {mode} {corner}: no load or clock {clock}")
        return
    # A timer looks the table up at the whole net's load, which is the
    # chip's load and the pin's own capacitance
    load += view.capacitance(port)
    sources = readings["clock"][clock][2]
    compared = set()
    for kind, related, timing in arcs:
        match = re.fullmatch(r"(rising|falling)_edge", kind)
        if not match or related not in sources:
            continue
        launch = EDGES[match.group(1)]
        for edge in ("rise", "fall"):
            value = view.lookup(timing, f"cell_{edge}", load)
            if value is None:
                continue
            arc = f"{launch}_to_{edge}"
            compared.add((launch, edge))
            reading = paths.get((launch, edge))
            if reading is None:
                failures.append(f"{port} {mode} {corner} {arc}: sign-off finds no path from the {launch} edge of {clock}")
            rows.append((port, mode, corner, arc, "arrival", value, reading[1] if reading else None))
    for launch, edge in sorted(set(paths) - compared):
        arc = f"{launch}_to_{edge}"
        failures.append(f"{port} {mode} {corner} {arc}: the view has no arc from the {launch} edge of {clock}")
        rows.append((port, mode, corner, arc, "arrival", None, paths[(launch, edge)][1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("NAME", "VIEW", "SPEF", "LIBRARIES"))
    parser.add_argument("--ports", nargs=2, action="append", required=True, metavar=("MODE", "PORTS"))
    parser.add_argument("--tolerance", nargs=2, action="append", required=True, metavar=("CORNER", "PS"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    rows = []
    failures = []
    tolerances = {}
    try:
        for corner, value in args.tolerance:
            tolerances[corner] = float(value)
        for corner in args.corner:
            if corner[0] not in tolerances:
                raise Unreadable(f"no tolerance for corner {corner[0]}")
        os.makedirs(args.work, exist_ok=True)
        for path in [args.config, args.netlist] + [path for corner in args.corner for path in corner[1:3]]:
            if not os.path.isfile(path):
                raise Unreadable(f"{path} does not exist")
        config = read_config(args.config)
        modes = {mode["name"]: mode["sdc"] for mode in config["mode"]}
        for name, view_path, spef, libraries in args.corner:
            view = View(view_path, args.design)
            for mode, ports in args.ports:
                if mode not in modes:
                    raise Unreadable(f"{args.config} has no mode {mode}")
                ports = ports.split()
                readings = run_session(args, name, spef, libraries.split(), mode, modes[mode], ports)
                if readings.get("mode") != mode:
                    raise Unreadable(f"the {mode} {name} readings name mode {readings.get('mode')}")
                for port in readings["missing"]:
                    failures.append(f"{port} {mode} {name}: not an input or output of the netlist")
                for port in ports:
                    if port in readings["missing"]:
                        continue
                    arcs = view.timing(port)
                    if not arcs:
                        failures.append(f"{port} {mode} {name}: no pin or no timing in {view_path}")
                        continue
                    pin = view.pins[port]
                    direction = pin.simple.get("direction", [""])[0]
                    if direction == "input":
                        compare_input(view, readings, config, port, mode, name, rows, failures)
                    elif direction == "output":
                        compare_output(view, readings, config, port, mode, name, rows, failures)
                    else:
                        failures.append(f"{port} {mode} {name}: direction {direction!r} in {view_path}")
    except Unreadable as error:
        failures.append(f"cannot run: {error}")
    except Exception as error:
        failures.append(f"cannot run: {type(error).__name__} {error}")

    # Table
    print(f"# Liberty views of {args.design} against sign-off readings in ps, tolerance "
          + " and ".join(f"{value:g} ps at {corner}" for corner, value in tolerances.items()))
    print("# Inputs compare slacks, the view's implied by its constraint arc with the same budget,")
    print("# reference pin and period. Outputs compare the clock-to-output arc, at the budget load")
    print("# and the pin's own capacitance, with the latest arrival from a register.")
    print(f"{'port':<18} {'mode':<11} {'corner':<6} {'arc':<14} {'figure':<8} {'view':>10} {'signoff':>10} {'difference':>10}")
    worst = 0.0
    for port, mode, corner, arc, figure, view_value, signoff_value in rows:
        difference = None
        if view_value is not None and signoff_value is not None:
            difference = signoff_value - view_value
            worst = max(worst, abs(difference))
            if abs(difference) > tolerances[corner]:
                failures.append(f"{port} {mode} {corner} {arc}: {figure} differs by {difference:.1f} ps")

        def shown(value):
            return f"{value:10.1f}" if value is not None else f"{'-':>10}"

        print(f"{port:<18} {mode:<11} {corner:<6} {arc:<14} {figure:<8} {shown(view_value)} {shown(signoff_value)} {shown(difference)}")

    print(f"# {len(rows)} figures, largest difference {worst:.1f} ps")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures or not rows:
        print("LIBERTY_TIMING FAIL")
        return 1
    print("LIBERTY_TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
