"""Gate netlists and cell models for the project's simulations"""

import glob
import gzip
import json
import os
import re
import subprocess
import sys

LIBERTY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
LIBERTY_FILES = "asap7sc7p5t_*_SS_nldm_*.lib*"

# masters with no function, which the netlist lists without connections
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def say(message):
    print(message, flush=True)


def fail(message):
    print("FAIL: " + message, flush=True)
    sys.exit(1)


def design(level):
    path = os.path.join("designs", level + ".json")
    if not os.path.exists(path):
        fail(f"no design file {path}")
    with open(path) as handle:
        return json.load(handle)


def netlist_of(source, folder):
    """Return a Verilog netlist for a .v file, or write one from an .odb."""
    if not os.path.exists(source):
        fail(f"no such input {source}")
    if not source.endswith(".odb"):
        return source
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, os.path.basename(source)[:-4] + ".v")
    script = os.path.join(folder, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {source}\nwrite_verilog -remove_cells {{FILLER*}} {netlist}\n")
    say(f"writing {netlist} from {source}")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(netlist):
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail(f"openroad could not write a netlist from {source}")
    return netlist


# Liberty

BRACE = re.compile(r"[{}]")


def _block(text, start):
    """Return the end of the brace group that opens at or after start."""
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise ValueError("unbalanced Liberty group")


def _groups(body):
    """Yield the kind, argument and own attributes' text of each group directly in body."""
    position = 0
    header = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    while True:
        match = header.search(body, position)
        if not match:
            return
        end = _block(body, match.end() - 1)
        inner = body[match.end():end - 1]
        yield match.group(1), match.group(2).strip().strip('"'), _flat(inner)
        position = end


def _flat(inner):
    """Drop the nested groups of a group's text, keeping its own attributes."""
    result = []
    depth = 0
    position = 0
    for match in BRACE.finditer(inner):
        if depth == 0:
            result.append(inner[position:match.start()])
        depth += 1 if match.group() == "{" else -1
        position = match.end()
    if depth == 0:
        result.append(inner[position:])
    return "".join(result)


def _attributes(text):
    found = {}
    for match in re.finditer(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;\n]*)\s*;", text):
        found[match.group(1)] = match.group(2).strip().strip('"')
    return found


def read_liberty(masters):
    """Read the pins, functions and state of each named master."""
    wanted = set(masters)
    cells = {}
    files = sorted(glob.glob(os.path.join(LIBERTY_DIR, LIBERTY_FILES)))
    if not files:
        fail(f"no Liberty files in {LIBERTY_DIR}")
    for path in files:
        if not wanted - set(cells):
            break
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = _block(text, match.end() - 1)
            cells[name] = _cell(name, text[match.end():end - 1])
    return cells


def _cell(name, body):
    cell = {"name": name, "pins": {}, "state": None,
            "clock_gate": "clock_gating_integrated_cell" in _attributes(_flat(body))}
    for kind, argument, own in _groups(body):
        attributes = _attributes(own)
        if kind == "pin":
            cell["pins"][argument] = {
                "direction": attributes.get("direction", ""),
                "function": attributes.get("function", attributes.get("state_function")),
                "roles": [key for key in attributes if key.startswith("clock_gate_")],
            }
        elif kind in ("ff", "latch"):
            variables = [part.strip() for part in argument.split(",")]
            cell["state"] = {"kind": kind, "variables": variables, **attributes}
    return cell


def to_verilog(expression):
    """Turn a Liberty function into a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|()']", expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        raise ValueError(f"unparsed Liberty function {expression!r}")
    result = []
    previous = None
    for token in tokens:
        operand_start = re.match(r"[A-Za-z_01(!]", token)
        if previous and re.match(r"[A-Za-z_01)']", previous) and operand_start:
            result.append("&")
        if token == "'":
            result.insert(_operand_start(result), "~")
        else:
            result.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
        previous = token
    return " ".join(result)


def _operand_start(result):
    depth = 0
    for index in range(len(result) - 1, -1, -1):
        depth += {")": 1, "(": -1}.get(result[index], 0)
        if depth == 0:
            return index
    raise ValueError("unbalanced Liberty function")


def evaluate(expression, values):
    """Evaluate a Liberty function for 0/1 values of its names."""
    text = to_verilog(expression).replace("1'b0", "0").replace("1'b1", "1")
    text = re.sub(r"[A-Za-z_]\w*", lambda match: str(values.get(match.group(), 0)), text)
    # Python ranks ~, & and | as Verilog does, and bit 0 of the result is the answer
    return eval(text) & 1


def write_models(cells, path):
    """Write a Verilog model of each cell. Flops and latches start at X, or at
    the state that capturing 1 or 0 gives with +flops_one or +flops_zero."""
    lines = ["// Cell models from the kit's Liberty functions", ""]
    for name in sorted(cells):
        cell = cells[name]
        pins = cell["pins"]
        ports = [pin for pin in pins if pins[pin]["direction"] in ("input", "output")]
        lines.append(f"module {name} ({', '.join(ports)});")
        for pin in ports:
            lines.append(f"  {pins[pin]['direction']} {pin};")
        if cell["clock_gate"]:
            lines += _clock_gate(pins)
        else:
            state = cell["state"]
            if state:
                lines += _state(state, pins)
            for pin in ports:
                function = pins[pin]["function"]
                if pins[pin]["direction"] == "output" and function:
                    lines.append(f"  assign {pin} = {to_verilog(function)};")
        lines += ["endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def _clock_gate(pins):
    role = {}
    for pin, info in pins.items():
        for key in info["roles"]:
            role[key] = pin
    clock = role["clock_gate_clock_pin"]
    enable = role["clock_gate_enable_pin"]
    test = role.get("clock_gate_test_pin")
    gated = role["clock_gate_out_pin"]
    enables = f"{enable} | {test}" if test else enable
    return [
        "  reg enable_latched;",
        f"  always @* if (!{clock}) enable_latched <= {enables};",
        f"  assign {gated} = {clock} & enable_latched;",
    ]


def _state(state, pins):
    variable, complement = state["variables"]
    inputs = [pin for pin in pins if pins[pin]["direction"] == "input"]
    lines = [f"  reg {variable};", f"  wire {complement} = ~{variable};"]
    if state["kind"] == "ff":
        update = state["next_state"]
        clock = state["clocked_on"].strip()
        edge = f"negedge {clock[1:].strip()}" if clock.startswith("!") else f"posedge {clock}"
        events = [edge]
        body = f"{variable} <= {to_verilog(update)};"
        for key, value in (("preset", "1'b1"), ("clear", "1'b0")):
            if key in state:
                lines.append(f"  wire {key}_active = {to_verilog(state[key])};")
                events.append(f"posedge {key}_active")
                body = f"if ({key}_active) {variable} <= {value}; else {body}"
        lines.append(f"  always @({' or '.join(events)}) {body}")
    else:
        update = state["data_in"]
        lines.append(f"  always @* if ({to_verilog(state['enable'])}) {variable} <= {to_verilog(update)};")
    one = evaluate(update, {pin: 0 if pin == "SE" else 1 for pin in inputs})
    zero = evaluate(update, {pin: 0 for pin in inputs})
    lines.append(f'  initial if ($test$plusargs("flops_one")) {variable} = {one};'
                 f' else if ($test$plusargs("flops_zero")) {variable} = {zero};')
    return lines


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port -> (direction, [bits])
        self.vectors = {}      # declared name -> [bits]
        self.instances = {}    # instance -> (master, {pin: [nets]})
        self.assigns = []      # (left net, right net)


def read_netlist(path):
    """Read the modules of a structural netlist, one net name per bit."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        module = Module(_name(tokens[index + 1]))
        index = tokens.index(";", index) + 1
        while tokens[index] != "endmodule":
            end = tokens.index(";", index)
            _statement(module, tokens[index:end])
            index = end + 1
        modules[module.name] = module
        index += 1
    return modules


def _name(token):
    return token[1:] if token.startswith("\\") else token


def _statement(module, words):
    kind = words[0]
    if kind in ("input", "output", "inout", "wire"):
        bits_of = _range(words[1:])
        names = [_name(word) for word in words if word not in (",",)][1:]
        names = [name for name in names if name not in ("[", "]", ":") and not name.isdigit()]
        for name in names:
            bits = [f"{name}[{bit}]" for bit in bits_of] if bits_of else [name]
            module.vectors[name] = bits
            if kind != "wire":
                module.ports[name] = (kind, bits)
    elif kind == "assign":
        equal = words.index("=")
        left = _nets(module, words[1:equal])
        right = _nets(module, words[equal + 1:])
        module.assigns += list(zip(left, right))
    else:
        master, instance = words[0], _name(words[1])
        pins = {}
        position = 3
        while position < len(words):
            if words[position] == ".":
                pin = _name(words[position + 1])
                depth = 0
                start = position + 3
                stop = start
                while True:
                    depth += {"(": 1, ")": -1}.get(words[stop], 0)
                    if depth < 0:
                        break
                    stop += 1
                pins[pin] = _nets(module, words[start:stop])
                position = stop + 1
            else:
                position += 1
        module.instances[instance] = (master, pins)


def _range(words):
    if len(words) > 4 and words[0] == "[" and words[2] == ":":
        high, low = int(words[1]), int(words[3])
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))
    return None


def _nets(module, words):
    """Net names of a connection, most significant bit first."""
    words = [word for word in words if word not in ("{", "}", ",")]
    nets = []
    position = 0
    while position < len(words):
        word = words[position]
        if "'" in word:
            nets.append(word)
        elif position + 1 < len(words) and words[position + 1] == "[":
            nets.append(f"{_name(word)}[{words[position + 2]}]")
            position += 3
        else:
            name = _name(word)
            nets += module.vectors.get(name, [name]) if not word.startswith("\\") else [name]
        position += 1
    return nets


def read_level(level, netlist_arg, partitions, out):
    """Read a level's netlist and its partitions', and the masters they use."""
    netlist = netlist_of(netlist_arg, out)
    say(f"reading {netlist}")
    modules = read_netlist(netlist)
    if level not in modules:
        fail(f"{netlist} has no module {level}")
    files = [netlist]
    for entry in partitions:
        name, _, source = entry.partition("=")
        path = netlist_of(source, os.path.join(out, name))
        say(f"reading {path} for {name}")
        found = read_netlist(path)
        if name not in found:
            fail(f"{path} has no module {name}")
        modules[name] = found[name]
        files.append(path)

    # model every master that no netlist defines
    masters = {master for module in modules.values() for master, _ in module.instances.values()}
    masters -= set(modules)
    macros = {name for name in masters if os.path.exists(os.path.join("models", name + ".sv"))}
    cells = read_liberty(masters - macros)
    return modules, files, masters, macros, cells
