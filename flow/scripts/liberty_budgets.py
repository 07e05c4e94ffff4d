import argparse
import fnmatch
import re
import sys
import tkinter
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--mode", required=True)
parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIB", "LATENCY"))
parser.add_argument("--table", help="also write each group's worst slack and each clock's mean arrival, tab-separated")
args = parser.parse_args()

failures = []
misses = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


# liberty groups, attributes and complex attributes, as nested dicts
def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[A-Za-z_][\w.\[\]]*|-?[\d.]+(?:[eE][-+]?\d+)?|[(){}:;,]|\n', text)
    position = 0

    def skip_lines():
        nonlocal position
        while position < len(tokens) and tokens[position] == "\n":
            position += 1

    def group():
        nonlocal position
        items = []
        skip_lines()
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                end = position + 1
                while tokens[end] not in (";", "\n"):
                    end += 1
                value = "".join(tokens[position + 1:end]).strip('"')
                position = end + 1
                items.append((name, "attribute", value, None))
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                values = [token.strip('"') for token in tokens[position + 1:end] if token not in (",", "\n")]
                position = end + 1
                if tokens[position] == "{":
                    position += 1
                    body = group()
                    position += 1
                    items.append((name, "group", values, body))
                else:
                    if tokens[position] == ";":
                        position += 1
                    items.append((name, "complex", values, None))
            else:
                sys.exit(f"{path}: cannot read the liberty near token {position} ({name} {tokens[position]})")
            skip_lines()
        return items

    top = group()
    skip_lines()
    if position != len(tokens) or len(top) != 1 or top[0][0] != "library":
        sys.exit(f"{path}: not one library group")
    return top[0][3]


def numbers(values):
    return [float(number) for value in values for number in value.replace(",", " ").split()]


def table(body, name):
    for item in body:
        if item[0] == name and item[1] == "group":
            entries = {entry[0]: numbers(entry[2]) for entry in item[3] if entry[1] == "complex"}
            return entries.get("index_1", []), entries["values"]
    return None


def at_load(index, values, load):
    if not index:
        return values[0]
    if len(index) != len(values):
        sys.exit("a delay table whose values do not match its index")
    if load <= index[0]:
        low = 0
    elif load >= index[-1]:
        low = len(index) - 2
    else:
        low = max(position for position in range(len(index) - 1) if index[position] <= load)
    span = index[low + 1] - index[low]
    return values[low] + (values[low + 1] - values[low]) * (load - index[low]) / span


# pins of the one cell: direction and timing arcs
def cell_pins(library):
    cells = [item for item in library if item[0] == "cell"]
    if len(cells) != 1:
        sys.exit("the model must hold exactly one cell")
    pins = {}

    def collect(body):
        for name, kind, values, inner in body:
            if kind != "group":
                continue
            if name == "bus":
                collect(inner)
            elif name == "pin":
                attributes = {entry[0]: entry[2] for entry in inner if entry[1] == "attribute"}
                arcs = []
                for entry in inner:
                    if entry[0] != "timing" or entry[1] != "group":
                        continue
                    timing = {item[0]: item[2] for item in entry[3] if item[1] == "attribute"}
                    arc = {"type": timing.get("timing_type"), "clock": timing.get("related_pin")}
                    for key in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                        found = table(entry[3], key)
                        if found:
                            arc[key] = found
                    arcs.append(arc)
                pins[values[0]] = {"direction": attributes.get("direction"), "arcs": arcs}

    collect(cells[0][3])
    return pins


# the constraints of one mode, read by Tcl itself with the SDC commands recorded
class Constraints:
    def __init__(self, ports):
        self.ports = ports
        self.clocks = {}
        self.uncertainty = {}
        self.derate = {"early": 1.0, "late": 1.0}
        self.constant = {}
        self.load = {}
        self.delay = {}
        self.hold_false = set()
        self.bounded = {}

    def match(self, patterns):
        found = []
        for pattern in patterns:
            names = [port for port in self.ports if fnmatch.fnmatchcase(port, pattern.replace("[", "[[]"))]
            if not names:
                sys.exit(f"SDC: get_ports {pattern} matches no port of the model")
            found += names
        return found


def read_sdc(path, constraints):
    tcl = tkinter.Tcl()
    split = tcl.splitlist

    def merge(*items):
        return " ".join("{" + item + "}" for item in items)

    def options(words, flags, valued):
        found = {}
        rest = []
        words = list(words)
        while words:
            word = words.pop(0)
            if word in valued:
                found[word] = words.pop(0)
            elif word in flags:
                found[word] = True
            elif word.startswith("-"):
                raise tkinter.TclError(f"unexpected option {word}")
            else:
                rest.append(word)
        return found, rest

    def objects(word):
        return [item for item in split(word)]

    def get_ports(*words):
        return merge(*[f"port:{name}" for name in constraints.match(objects(" ".join(words)))])

    def get_clocks(*words):
        names = split(" ".join(words))
        for name in names:
            if name not in constraints.clocks:
                raise tkinter.TclError(f"get_clocks {name} matches no clock")
        return merge(*[f"clock:{name}" for name in names])

    def get_cells(*words):
        return merge(*[f"cell:{name}" for name in split(" ".join(words))])

    def all_inputs():
        return merge(*[f"port:{name}" for name, direction in constraints.ports.items() if direction == "input"])

    def all_outputs():
        return merge(*[f"port:{name}" for name, direction in constraints.ports.items() if direction == "output"])

    def port_names(word):
        names = []
        for item in split(word):
            kind, _, name = item.partition(":")
            if kind != "port":
                raise tkinter.TclError(f"{item} is not a port")
            names.append(name)
        return names

    def create_clock(*words):
        found, rest = options(words, (), ("-name", "-period", "-waveform"))
        ports = port_names(rest[0])
        constraints.clocks[found["-name"]] = {"period": float(found["-period"]), "port": ports[0]}

    def set_clock_uncertainty(*words):
        found, rest = options(words, ("-setup", "-hold"), ())
        for item in split(rest[1]):
            clock = item.partition(":")[2]
            for side in ("-setup", "-hold"):
                if side in found:
                    constraints.uncertainty[(clock, side[1:])] = float(rest[0])

    def set_timing_derate(*words):
        found, rest = options(words, ("-early", "-late", "-cell_delay", "-net_delay"), ())
        side = "early" if "-early" in found else "late"
        constraints.derate[side] = float(rest[0])

    def set_case_analysis(value, word):
        for name in port_names(word):
            constraints.constant[name] = value

    def set_driving_cell(*words):
        pass

    def set_load(value, word):
        for name in port_names(word):
            constraints.load[name] = float(value)

    def port_delay(direction, words):
        found, rest = options(words, ("-max", "-min", "-add_delay"), ("-clock", "-reference_pin"))
        value = float(rest[0])
        clock = found["-clock"]
        referenced = "-reference_pin" in found
        sides = [side for side in ("max", "min") if f"-{side}" in found] or ["max", "min"]
        for name in port_names(rest[1]):
            for side in sides:
                constraints.delay.setdefault((name, direction), {})[side] = (clock, value, referenced)

    def set_input_delay(*words):
        port_delay("input", words)

    def set_output_delay(*words):
        port_delay("output", words)

    def set_max_delay(*words):
        found, rest = options(words, ("-ignore_clock_latency",), ("-from", "-to"))
        for item in split(found.get("-from", "")):
            kind, _, name = item.partition(":")
            if kind == "port":
                constraints.bounded[name] = float(rest[0])

    def set_false_path(*words):
        found, rest = options(words, ("-hold", "-setup"), ("-from", "-to"))
        if "-hold" not in found or "-setup" in found:
            raise tkinter.TclError("a full false path, which the model check does not expect")
        for item in split(found.get("-from", "")):
            kind, _, name = item.partition(":")
            if kind == "port":
                constraints.hold_false.add(name)

    def set_multicycle_path(*words):
        found, rest = options(words, ("-setup", "-hold"), ("-from", "-to"))
        for item in split(found.get("-from", "")) + split(found.get("-to", "")):
            if not item.startswith("cell:"):
                raise tkinter.TclError("a multicycle path at a port, which the model check does not expect")

    def at_mean_arrival(clock):
        return merge("-clock", clock, "-reference_pin", "mean")

    commands = [get_ports, get_clocks, get_cells, all_inputs, all_outputs, create_clock, set_clock_uncertainty,
                set_timing_derate, set_case_analysis, set_driving_cell, set_load, set_input_delay, set_output_delay,
                set_max_delay, set_false_path, set_multicycle_path, at_mean_arrival]
    def reported(command):
        def run(*words):
            try:
                return command(*words)
            except tkinter.TclError:
                raise
            except Exception as error:
                raise tkinter.TclError(f"{command.__name__}: {error!r}")
        return run

    for command in commands:
        tcl.createcommand(command.__name__, reported(command))

    # the sign-off helper that the SDC sources is stood in for by at_mean_arrival above
    tcl.eval('rename source tcl_source')
    tcl.eval('proc source {path} { if {[file tail $path] ne "sdc.tcl"} { tcl_source $path } }')
    tcl.eval('rename unknown {}')
    try:
        tcl.eval(f"source {{{path}}}")
    except tkinter.TclError as error:
        sys.exit(f"{path}: {error} {tcl.getvar('errorInfo')}")


# port budgets of the mode: the tightest entry that names the port
def budgets(path, mode, ports):
    config = tomllib.load(open(path, "rb"))
    entries = []
    for include in [config.get("include", [])] if isinstance(config.get("include"), str) else config.get("include", []):
        entries += tomllib.load(open(include, "rb")).get("timing", {}).get("port", [])
    entries += config.get("timing", {}).get("port", [])
    found = {}
    for port, direction in ports.items():
        key = "input_ns" if direction == "input" else "output_ns"
        bounds = [entry[key] for entry in entries if key in entry and fnmatch.fnmatchcase(port, entry["name"].replace("[", "[[]"))
                  and mode in entry.get("modes", [mode])]
        loads = [entry["load_ff"] / 1000.0 for entry in entries if "load_ff" in entry]
        if bounds:
            found[port] = {"min": min(bound[0] for bound in bounds), "max": max(bound[1] for bound in bounds),
                           "load": max(loads) if loads else 0.0}
    return found


GROUPS = [("in_*", ["in_*"]), ("out_*", ["out_*"]), ("cfg_*", ["cfg_*"]), ("scan", ["scan_in*", "scan_out*"]),
          ("resets", ["rst_*"])]


def group_of(port):
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return None


corners = []
for name, lib_path, latency_path in args.corner:
    pins = cell_pins(read_liberty(lib_path))
    latency = {}
    for line in open(latency_path):
        words = line.split()
        if len(words) != 2:
            sys.exit(f"{latency_path}: cannot read '{line.strip()}'")
        latency[words[0]] = float(words[1])
    corners.append((name, pins, latency))

ports = {pin: data["direction"] for pin, data in corners[0][1].items() if pin not in ("VDD", "VSS")}
for name, pins, latency in corners[1:]:
    if {pin: data["direction"] for pin, data in pins.items() if pin not in ("VDD", "VSS")} != ports:
        fail(f"{name}: the model's pins differ from those of corner {corners[0][0]}")
constraints = Constraints(ports)
read_sdc(args.sdc, constraints)
port_budget = budgets(args.config, args.mode, ports)
clock_ports = {clock["port"]: clock_name for clock_name, clock in constraints.clocks.items()}

print(f"model of {len(ports)} ports against the {args.mode} budgets of {args.config} and {args.sdc}")
print("slack in ns: setup and hold at each input, output setup and hold at each output, from the model's arcs")
print(f"with the budget's delay counted from the mean clock arrival, and that arrival and the clock-to-output arcs "
      f"derated {constraints.derate['late']} late and {constraints.derate['early']} early as the SDC derates cells\n")

results = {}
unchecked = []


def record(group, corner, kind, slack, port, clock):
    key = (group, corner, kind)
    if key not in results or slack < results[key][0]:
        results[key] = (slack, port, clock)


def worst(arc, keys, pick):
    values = [pick(arc[key][1]) for key in keys if key in arc]
    if not values:
        raise ValueError(f"{arc['type']} arc on {arc['clock']} has none of {', '.join(keys)}")
    return values


for corner, pins, latency in corners:
    for port, direction in sorted(ports.items()):
        group = group_of(port)
        arcs = pins[port]["arcs"]
        if port in clock_ports or port in constraints.constant:
            if arcs and port in constraints.constant:
                fail(f"{corner} {port}: held by case analysis but the model has arcs on it")
            continue
        if group is None:
            unchecked.append(port)
            continue
        sdc = constraints.delay.get((port, direction), {})
        toml = port_budget.get(port)
        if not toml and not sdc:
            fail(f"{corner} {port}: no budget in the configuration or the SDC")
            continue

        # the arcs that the port must have
        checks = [arc for arc in arcs if arc["type"] in ("setup_rising", "hold_rising", "rising_edge")]
        if len(checks) != len(arcs):
            fail(f"{corner} {port}: arc of a kind the check does not read ({[arc['type'] for arc in arcs]})")
        wanted = {"setup_rising"} if direction == "input" else {"rising_edge"}
        if direction == "input" and port not in constraints.hold_false:
            wanted.add("hold_rising")
        missing = wanted - {arc["type"] for arc in checks}
        if missing:
            fail(f"{corner} {port}: the model has no {' or '.join(sorted(missing))} arc")

        for arc in checks:
            clock = arc["clock"]
            if clock not in constraints.clocks or clock not in latency:
                fail(f"{corner} {port}: arc on {clock}, which has no clock or no mean arrival")
                continue
            period = constraints.clocks[clock]["period"]
            setup_margin = constraints.uncertainty.get((clock, "setup"), 0.0)
            hold_margin = constraints.uncertainty.get((clock, "hold"), 0.0)
            late = latency[clock] * constraints.derate["late"]
            early = latency[clock] * constraints.derate["early"]
            sign = 1 if direction == "input" else -1

            # outside times from the pin's clock edge: the budget's from the mean arrival, the SDC's
            # from the mean arrival where it names a reference pin and from the edge where it does not
            def outside(side, mean):
                times = []
                if toml:
                    times.append(mean + sign * toml[side])
                if side in sdc and sdc[side][0] == clock:
                    _, value, referenced = sdc[side]
                    times.append((mean if referenced else 0.0) + sign * value)
                if not times:
                    raise ValueError(f"no {side} delay on {clock}")
                return times

            try:
                if arc["type"] == "setup_rising":
                    constraint = max(worst(arc, ("rise_constraint", "fall_constraint"), max))
                    record(group, corner, "setup", period - setup_margin - max(outside("max", late)) - constraint,
                           port, clock)
                elif arc["type"] == "hold_rising":
                    constraint = max(worst(arc, ("rise_constraint", "fall_constraint"), max))
                    record(group, corner, "hold", min(outside("min", early)) - constraint - hold_margin, port, clock)
                else:
                    load = max(constraints.load.get(port, 0.0), toml["load"] if toml else 0.0)
                    delays = [at_load(*arc[key], load) for key in ("cell_rise", "cell_fall") if key in arc]
                    if not delays:
                        raise ValueError(f"clock-to-output arc on {clock} has no cell_rise or cell_fall table")
                    required = min(period + time for time in outside("max", early))
                    record(group, corner, "setup", required - setup_margin - max(delays) * constraints.derate["late"],
                           port, clock)
                    earliest = max(outside("min", late))
                    record(group, corner, "hold", min(delays) * constraints.derate["early"] - earliest - hold_margin,
                           port, clock)
            except ValueError as error:
                fail(f"{corner} {port}: {error}")

print(f"{'group':8} {'corner':6} {'check':6} {'slack':>8}  {'worst port':18} clock")
for group, _ in GROUPS:
    for corner, _, _ in corners:
        for kind in ("setup", "hold"):
            if (group, corner, kind) not in results:
                if not (group == "resets" and kind == "hold"):
                    fail(f"{group} {corner} {kind}: no port of the group has an arc")
                continue
            slack, port, clock = results[(group, corner, kind)]
            print(f"{group:8} {corner:6} {kind:6} {slack:8.3f}  {port:18} {clock}")
            if slack < 0:
                misses.append(f"{group} {corner} {kind}: {port} misses its budget by {-slack:.3f} ns")
                fail(misses[-1])
print()
if unchecked:
    print(f"not in a port group, so not checked: {' '.join(sorted(set(unchecked)))}")
if constraints.hold_false:
    print(f"hold not checked, left by the SDC to the synchronizers: {' '.join(sorted(constraints.hold_false))}")
for port, bound in sorted(constraints.bounded.items()):
    print(f"set_max_delay {bound} -ignore_clock_latency from {port} not checked, since the model's arcs hold the "
          f"clock latency")

# A budget that is missed is a figure of the table, while any other failure leaves the table
# incomplete and is written into it.
if args.table:
    with open(args.table, "w") as table:
        for (group, corner, kind), (slack, port, clock) in results.items():
            table.write(f"slack\t{group}\t{corner}\t{kind}\t{slack:.3f}\t{port}\t{clock}\n")
        for corner, _, latency in corners:
            for clock, arrival in latency.items():
                table.write(f"arrival\t{clock}\t{corner}\t{arrival:.3f}\n")
        for text in failures:
            if text not in misses:
                table.write(f"FAIL\t{text}\n")

if failures:
    print(f"FAIL liberty budgets: {len(failures)} failures")
    sys.exit(1)
print("PASS liberty budgets: every port group meets its budget at every corner")
