import argparse
import collections
import json
import math
import re
import statistics
import sys
from pathlib import Path

UNITS = ["u_hash", "u_verify", "u_packer", "u_scoreboard", "u_control", "u_align", "u_rebuild"]
SRAM_KINDS = [("History SRAMs (hist0 to hist3)", r"hist\d"),
              ("Hash SRAMs (hash0 to hash3)", r"hash\d"),
              ("Output staging FIFO (out_stage)", r"out_stage"),
              ("Readback staging FIFO (rdbk_stage)", r"rdbk_stage")]
REPAIR = re.compile(r"(rebuffer|hold|fanout|max_cap|load_slew|remap)\d+$")
GATES = ["u_enc_cg", "u_out_cg", "u_dec_cg"]
NAMED_GROUPS = [("Packer word queue", ["u_packer.queue"]),
                ("Mark FIFO", ["u_packer.u_out_fifo.marks"]),
                ("Output skid", ["u_packer.u_out_fifo.skid"]),
                ("Scoreboard queue", ["u_scoreboard.queue_data", "u_scoreboard.queue_gap",
                                      "u_scoreboard.queue_addr", "u_scoreboard.queue_mask"]),
                ("Register crossing, clk-side copies", ["u_control.u_cdc_registers.write_response",
                                                        "u_control.u_cdc_registers.refresh_response"])]
# The low-power layout's clock gate patch keeps each entry of these arrays in
# a register of its own, which counts in the array's group.
ENTRY_GROUPS = [(r"u_packer\.g_queue_bank\[\d+\]\.g_queue_row\[\d+\]\.word(\[\d+\])?", "u_packer.queue"),
                (r"u_packer\.u_out_fifo\.g_mark\[\d+\]\.address(\[\d+\])?", "u_packer.u_out_fifo.marks"),
                (r"u_packer\.u_out_fifo\.g_skid\[\d+\]\.word(\[\d+\])?", "u_packer.u_out_fifo.skid"),
                (r"u_scoreboard\.(first|second)_(addr|mask|data|gap)(\[\d+\])?", r"u_scoreboard.queue_\2")]
LARGEST = 25
SMALLEST_GROUP = 8
FLOPS_PER_GATE = 32
CONE_DEPTH = 6
CONE_CELLS = 200
CONE_INPUTS = 14


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read the {what} {path}: {error.strerror}")


# LIBERTY

def liberty_tokens(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = []
    for match in re.finditer(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+|\S', text):
        token = match.group()
        if token == '"':
            fail(f"{path}: an unclosed string at offset {match.start()}")
        tokens.append(token)
    return tokens


def liberty_group(tokens, at, path):
    attributes, groups = {}, []
    while at < len(tokens) and tokens[at] != "}":
        name = tokens[at]
        if at + 1 >= len(tokens):
            fail(f"{path}: the statement {name} is cut off")
        if tokens[at + 1] == ":":
            if at + 2 >= len(tokens) or tokens[at + 2] in ";{}()":
                fail(f"{path}: the attribute {name} has no value")
            attributes[name] = tokens[at + 2].strip('"')
            at += 4 if tokens[at + 3:at + 4] == [";"] else 3
        elif tokens[at + 1] == "(":
            end = tokens.index(")", at + 2)
            arguments = [token.strip('"') for token in tokens[at + 2:end] if token != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                child, at = liberty_group(tokens, end + 2, path)
                groups.append((name, arguments, child))
                if at >= len(tokens) or tokens[at] != "}":
                    fail(f"{path}: the group {name} ({' '.join(arguments)}) is not closed")
                at += 1
            else:
                attributes.setdefault(name, arguments)
                at = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
        else:
            fail(f"{path}: cannot parse the Liberty statement beginning {' '.join(tokens[at:at + 4])}")
    return {"attributes": attributes, "groups": groups}, at


def read_liberty(path):
    tokens = liberty_tokens(read_text(path, "Liberty"), path)
    if len(tokens) < 5 or tokens[0] != "library" or tokens[1] != "(":
        fail(f"{path}: not a Liberty library")
    body, at = liberty_group(tokens, tokens.index("{") + 1, path)
    if at != len(tokens) - 1:
        fail(f"{path}: text after the library group")
    cells = {}
    for kind, arguments, cell in body["groups"]:
        if kind != "cell":
            continue
        pins = {}
        for pin_kind, names, pin in cell["groups"]:
            if pin_kind in ("pin", "bus"):
                for name in names:
                    pins[name] = pin
                for inner_kind, inner_names, inner in pin["groups"]:
                    if inner_kind == "pin":
                        for name in inner_names:
                            pins[re.sub(r"\[.*", "", name)] = {**inner, "attributes": {**pin["attributes"], **inner["attributes"]}}
        cells[arguments[0]] = {"pins": pins, "groups": cell["groups"], "attributes": cell["attributes"]}
    return body, cells


def direction(cell, pin):
    entry = cell["pins"].get(re.sub(r"\[\d+\]$", "", pin))
    return entry["attributes"].get("direction") if entry else None


# BOOLEAN EXPRESSIONS

def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(text)
    at = 0

    def peek():
        return tokens[at] if at < len(tokens) else None

    def take():
        nonlocal at
        at += 1
        return tokens[at - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            inner = either()
            if take() != ")":
                raise ValueError(text)
            node = inner
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def both():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in "!(" or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    node = either()
    if at != len(tokens):
        raise ValueError(text)
    return node


def evaluate(node, values, full):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return full if node[1] else 0
    if kind == "not":
        return full & ~evaluate(node[1], values, full)
    left, right = evaluate(node[1], values, full), evaluate(node[2], values, full)
    return left & right if kind == "and" else left | right if kind == "or" else left ^ right


def variables(node):
    if node[0] == "var":
        return {node[1]}
    return set().union(*(variables(child) for child in node[1:] if isinstance(child, tuple)))


def probability(node, chance):
    names = sorted(variables(node))
    values = {name: mask for name, mask in zip(names, variable_masks(len(names)))}
    return mask_probability(evaluate(node, values, (1 << (1 << len(names))) - 1), [chance(name) for name in names])


def variable_masks(count):
    masks = []
    for index in range(count):
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        mask, width = pattern, 2 * block
        while width < (1 << count):
            mask |= mask << width
            width *= 2
        masks.append(mask)
    return masks


def mask_probability(mask, chances):
    count = len(chances)
    if mask == 0:
        return 0.0
    if mask == (1 << (1 << count)) - 1:
        return 1.0
    half = 1 << (count - 1)
    low, high = mask & ((1 << half) - 1), mask >> half
    rest = chances[:-1]
    return (1 - chances[-1]) * mask_probability(low, rest) + chances[-1] * mask_probability(high, rest)


# TABLE LOOKUP

def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", " ".join(text)) if value]


def interpolate(points, values, at):
    if len(points) == 1 or at <= points[0]:
        return values[0]
    for left, right, low, high in zip(points, points[1:], values, values[1:]):
        if at <= right:
            return low + (high - low) * (at - left) / (right - left)
    return values[-1]


def table_value(table, slew, load=0.0):
    values = numbers(table["attributes"]["values"])
    first = numbers(table["attributes"].get("index_1", ["0"]))
    second = numbers(table["attributes"].get("index_2", ["0"]))
    if len(values) != len(first) * len(second):
        fail(f"a power table has {len(values)} values for {len(first)} by {len(second)} points")
    rows = [interpolate(second, values[row * len(second):(row + 1) * len(second)], load) for row in range(len(first))]
    return interpolate(first, rows, slew)


def pin_power_groups(cell, pin, slew, load=0.0):
    found = []
    for kind, _, group in cell["pins"][pin]["groups"]:
        if kind != "internal_power":
            continue
        energies = {edge: table_value(table, slew, load) for edge, _, table in group["groups"] if edge in ("rise_power", "fall_power")}
        found.append((group["attributes"].get("when"), group["attributes"].get("related_pin"), energies))
    return found


# INPUTS

def read_instances(path):
    lines = read_text(path, "instance table").splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: the header is not instance, cell, internal_w, switching_w, leakage_w, total_w")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            powers = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: cannot parse {line[:80]!r}")
        if fields[0] in rows:
            fail(f"{path}:{number}: {fields[0]} is listed twice")
        rows[fields[0]] = {"cell": fields[1], "internal": powers[0], "switching": powers[1],
                           "leakage": powers[2], "total": powers[3]}
    return rows


def read_activity(path):
    activity = {}
    fixed = ["foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {",
             "foreach object $objects {",
             "set name [string map {\\\\ {} / .} [get_full_name $object]]",
             "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
             "}"]
    for number, line in enumerate(read_text(path, "activity").splitlines(), 1):
        match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
        if match:
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line[:80]!r}")
        elif line.strip() not in fixed:
            fail(f"{path}:{number}: cannot parse {line[:80]!r}")
    return activity


def read_netlist(path, cells):
    text = read_text(path, "netlist")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhBDH][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{},.;:]|\S", text)
    module = None
    instances = {}
    statements, current = [], []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    if current and current != ["endmodule"]:
        fail(f"{path}: the statement beginning {' '.join(current[:6])} has no semicolon")
    statements.append(current)
    for statement in statements:
        head = statement[0] if statement else None
        if head == "module":
            module = statement[1].lstrip("\\")
            continue
        if head in ("input", "output", "inout", "wire") or not statement:
            continue
        if head == "endmodule":
            if statement != ["endmodule"]:
                fail(f"{path}: text after endmodule")
            continue
        if head == "assign":
            fail(f"{path}: assign statements are not read ({' '.join(statement[:6])})")
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            fail(f"{path}: cannot parse the statement beginning {' '.join(statement[:6])}")
        cell, name = statement[0], statement[1].lstrip("\\")
        if cell not in cells:
            fail(f"{path}: {name} is a {cell}, which no Liberty file describes")
        connections = {}
        inner = statement[3:-1]
        index = 0
        while index < len(inner):
            if inner[index] == ",":
                index += 1
                continue
            if inner[index] != "." or inner[index + 2] != "(":
                fail(f"{path}: cannot parse the connections of {name}")
            pin = inner[index + 1]
            close = index + 3
            depth = 1
            while depth:
                depth += {"(": 1, ")": -1}.get(inner[close], 0)
                close += 1
            connections.update(connection_bits(pin, inner[index + 3:close - 1], name, path))
            index = close
        instances[name] = {"cell": cell, "pins": connections}
    if module is None:
        fail(f"{path}: no module")
    return module, instances


def connection_bits(pin, expression, name, path):
    items = []
    parts = expression[1:-1] if expression[:1] == ["{"] else expression
    index = 0
    while index < len(parts):
        token = parts[index]
        if token == ",":
            index += 1
            continue
        if index + 3 < len(parts) and parts[index + 1] == "[" and parts[index + 3] == "]":
            items.append(f"{token.lstrip(chr(92))}[{parts[index + 2]}]")
            index += 4
        elif re.match(r"\\\S+|[A-Za-z_]", token):
            items.append(token.lstrip("\\"))
            index += 1
        else:
            fail(f"{path}: cannot parse the net {' '.join(expression)} on {name}.{pin}")
    if expression[:1] == ["{"]:
        return {f"{pin}[{len(items) - 1 - offset}]": net for offset, net in enumerate(items)}
    if len(items) > 1:
        fail(f"{path}: {name}.{pin} has {len(items)} nets")
    return {pin: items[0]} if items else {}


def read_power_script(path):
    text = read_text(path, "power script")
    libraries = re.search(r"set ::so::libs \[list (.*?)\]\n", text)
    if not libraries:
        fail(f"{path}: no ::so::libs line")
    return re.findall(r'"([^"]+)"', libraries.group(1))


# NETLIST GRAPH

def build_graph(instances, cells):
    drivers, loads = {}, collections.defaultdict(list)
    for name, instance in instances.items():
        cell = cells[instance["cell"]]
        for pin, net in instance["pins"].items():
            if direction(cell, pin) == "output":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


def output_pins(cell):
    return [name for name, pin in cell["pins"].items() if pin["attributes"].get("direction") == "output"
            and "function" in pin["attributes"]]


def is_sequential(cell):
    return any(kind in ("ff", "latch", "statetable") for kind, _, _ in cell["groups"]) or \
        "clock_gating_integrated_cell" in cell["attributes"]


# CLOCK TREE

def clock_input(instance, cells):
    cell = cells[instance["cell"]]
    if "clock_gating_integrated_cell" in cell["attributes"]:
        return instance["pins"].get("CLK")
    inputs = [pin for pin in instance["pins"] if direction(cell, pin) == "input"]
    if len(inputs) != 1:
        fail(f"{instance['cell']} is in the clock tree with {len(inputs)} inputs")
    return instance["pins"][inputs[0]]


def clock_output(instance, cells):
    cell = cells[instance["cell"]]
    outputs = [pin for pin in instance["pins"] if direction(cell, pin) == "output"]
    return instance["pins"][outputs[0]]


def trace_domain(net, instances, cells, drivers, clock_cells, ports):
    while True:
        if net in ports:
            return net
        if net not in drivers:
            return "unclocked"
        name, _ = drivers[net]
        if name not in clock_cells:
            return "unclocked"
        if "clock_gating_integrated_cell" in cells[instances[name]["cell"]]["attributes"]:
            if name.split(".")[0] in GATES:
                return name.split(".")[0]
            # A register clock gate counts in the domain of the clock above it.
        net = clock_input(instances[name], cells)


# HOLD LOGIC
# Synthesis builds each hold path of AND-OR gates, not of a mux. The gates between Q and D are read as one
# function, and a lone net that selects between Q and new data stands for the mux select.

def root_of(net, instances, cells, drivers, functions):
    inverted = False
    while net in drivers:
        name, pin = drivers[net]
        instance = instances[name]
        function = functions.get((instance["cell"], pin))
        if function not in (("var", "A"), ("not", ("var", "A"))):
            break
        inverted ^= function[0] == "not"
        net = instance["pins"]["A"]
    return net, inverted


def hold_share(flop, instances, cells, drivers, functions, chance):
    pins = instances[flop]["pins"]
    data, own = pins.get("D"), pins.get("Q")
    if data is None or own is None:
        return None, "no D or Q", []
    cone, frontier = {}, collections.deque([(data, 0)])
    while frontier:
        net, depth = frontier.popleft()
        if net == own or net not in drivers or depth >= CONE_DEPTH:
            continue
        name, pin = drivers[net]
        function = functions.get((instances[name]["cell"], pin))
        if function is None or net in cone:
            continue
        cone[net] = (name, pin, function)
        if len(cone) > CONE_CELLS:
            break
        for input_pin in variables(function):
            frontier.append((instances[name]["pins"][input_pin], depth + 1))
    reaches = {}

    def reach(net):
        if net == own:
            return True
        if net not in cone:
            return False
        if net not in reaches:
            reaches[net] = False
            name, _, function = cone[net]
            reaches[net] = any(reach(instances[name]["pins"][pin]) for pin in variables(function))
        return reaches[net]

    if not reach(data):
        return 0.0, "no feedback", []
    path = [net for net in cone if reach(net)]
    roots, leaves = {}, {}
    for net in path:
        name, _, function = cone[net]
        for pin in variables(function):
            leaf = instances[name]["pins"][pin]
            if leaf == own or leaf in path:
                continue
            leaves[leaf] = root_of(leaf, instances, cells, drivers, functions)
            if leaves[leaf][0] != own:
                roots.setdefault(leaves[leaf][0], len(roots))
    if len(roots) > CONE_INPUTS:
        return None, "too many inputs", [cone[net][0] for net in path]
    count = len(roots) + 1
    masks = variable_masks(count)
    full = (1 << (1 << count)) - 1
    values = {own: masks[-1]}
    for leaf, (root, inverted) in leaves.items():
        mask = masks[-1] if root == own else masks[roots[root]]
        values[leaf] = full & ~mask if inverted else mask

    def value(net):
        if net not in values:
            name, _, function = cone[net]
            values[net] = evaluate(function, {pin: value(instances[name]["pins"][pin]) for pin in variables(function)}, full)
        return values[net]

    table = value(data)
    half = 1 << (count - 1)
    low, high = table & ((1 << half) - 1), table >> half
    hold = ~low & high & ((1 << half) - 1)
    ordered = sorted(roots, key=roots.get)
    root_masks = variable_masks(count - 1)
    for root in ordered:
        mask = root_masks[roots[root]]
        if hold == mask:
            return chance(root), "select net", [cone[net][0] for net in path]
        if hold == ((1 << half) - 1) & ~mask:
            return 1 - chance(root), "select net", [cone[net][0] for net in path]
    return mask_probability(hold, [chance(root) for root in ordered]), "gate estimate", [cone[net][0] for net in path]


# OUTPUT

def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "-"


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(f"   {'*' if column == 0 else ' '} - {cell}".rstrip())
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Tables of where the power of a sign-off power run goes.")
    parser.add_argument("power", help="sign-off's power folder (instances.tsv, clocks.log, power.tcl)")
    parser.add_argument("netlist", help="the final netlist of the same layout")
    parser.add_argument("--activity", help="the activity script (default: ../activity/activity.tcl)")
    parser.add_argument("--report", help="sign-off's report.json (default: ../report.json)")
    parser.add_argument("--liberty", nargs="+", help="Liberty files (default: those of power.tcl)")
    parser.add_argument("--target", type=float, default=62.4, help="the power to reach, in mW (default: 62.4)")
    parser.add_argument("--flops-per-gate", type=int, default=FLOPS_PER_GATE, help=f"flops under one register clock gate (default: {FLOPS_PER_GATE})")
    arguments = parser.parse_args()
    folder = Path(arguments.power)

    # SIGN-OFF FILES
    rows = read_instances(folder / "instances.tsv")
    activity = read_activity(arguments.activity or folder.parent / "activity" / "activity.tcl")
    report_path = Path(arguments.report or folder.parent / "report.json")
    try:
        report = json.loads(read_text(report_path, "report"))
        figures = report["figures"]
    except (ValueError, KeyError):
        fail(f"{report_path}: not a sign-off report with figures")
    slew = figures.get("clock_slew_ps", 70.0) / 1e3
    log = read_text(folder / "clocks.log", "clock log")
    group_of = {name: group for group, name in re.findall(r"^GROUP (\w+) (\S+)$", log, re.M)}
    clocks = {source: (float(period) * 1e9, int(count)) for source, period, count in re.findall(r"^CLOCK (\S+) (\S+) (\d+)$", log, re.M)}
    if not group_of or not clocks:
        fail(f"{folder / 'clocks.log'}: no GROUP or CLOCK lines")

    # LIBERTY
    libraries = {}
    macros = set()
    library_paths = arguments.liberty or read_power_script(folder / "power.tcl")
    for path in library_paths:
        body, found = read_liberty(path)
        macros |= {name for name, cell in found.items() if any(kind == "memory" for kind, _, _ in cell["groups"])}
        libraries.update(found)
        if "sg13g2_sdfrbpq_1" in found:
            standard, standard_body = found, body
    if "sg13g2_sdfrbpq_1" not in libraries or "sg13g2_slgcp_1" not in libraries:
        fail("no Liberty file describes sg13g2_sdfrbpq_1 and sg13g2_slgcp_1")
    functions = {}
    for name, cell in libraries.items():
        if is_sequential(cell) or name in macros:
            continue
        for pin in output_pins(cell):
            try:
                functions[(name, pin)] = parse_expression(cell["pins"][pin]["attributes"]["function"])
            except ValueError:
                fail(f"cannot parse the function of {name}.{pin}")

    # NETLIST
    module, instances = read_netlist(arguments.netlist, libraries)
    if module != report.get("top"):
        fail(f"{arguments.netlist}: the module is {module}, sign-off's top is {report.get('top')}")
    # Fill cells are physical only, so the netlist leaves them out.
    for name, row in rows.items():
        if name not in instances and (row["total"] != 0 or not re.match(r"sg13g2_(fill|decap)", row["cell"])):
            fail(f"{name} ({row['cell']}) is in instances.tsv but not in the netlist")
        if name in instances and instances[name]["cell"] != row["cell"]:
            fail(f"{name} is a {row['cell']} in instances.tsv and a {instances[name]['cell']} in the netlist")
    if missing := [name for name in instances if name not in rows]:
        fail(f"{missing[0]} and {len(missing) - 1} more of the netlist are not in instances.tsv")
    drivers, loads = build_graph(instances, libraries)
    ports = {"clk", "pclk"}
    period = clocks["clk"][0]
    edges = 1e9 / period

    def net_chance(net):
        if net in drivers:
            name, pin = drivers[net]
            return activity.get(f"{name}.{pin}", (0.0, 0.0))[1]
        return activity.get(net, (0.0, 0.0))[1]

    # SIGN-OFF'S FIGURES
    group = {name: "macro" if row["cell"] in macros else group_of.get(name, "combinational") for name, row in rows.items()}
    total = sum(row["total"] for row in rows.values())
    parts = {part: sum(row[part] for row in rows.values()) for part in ("internal", "switching", "leakage")}
    parts |= {kind: sum(row["total"] for name, row in rows.items() if group[name] == kind)
              for kind in ("clock", "sequential", "combinational", "macro")}
    for part, watts in [("power", total)] + list(parts.items()):
        key = f"{part}_mw" if part == "power" else f"{part}_power_mw"
        if key not in figures or abs(figures[key] - watts * 1e3) > 1e-4:
            fail(f"{part}: {watts * 1e3:.6f} mW from instances.tsv, {figures.get(key)} in {report_path}")
    labels = [("Total", total), ("Internal", parts["internal"]), ("Switching", parts["switching"]),
              ("Leakage", parts["leakage"]), ("Clock network", parts["clock"]), ("Sequential (flops)", parts["sequential"]),
              ("Combinational", parts["combinational"]), ("SRAM macros", parts["macro"])]
    print(list_table("Sign-off's power figures", ["Figure", "mW", "Share"],
                     [[label, milliwatts(watts), share(watts, total)] for label, watts in labels], [40, 20, 20]))

    # BY UNIT
    def unit_of(name):
        top = name.split(".")[0]
        if group[name] == "clock":
            return "Clock tree and clock gates"
        if top in UNITS:
            return top
        for label, pattern in SRAM_KINDS:
            if re.fullmatch(pattern, top) and "." in name:
                return label
        if REPAIR.match(name):
            return "Repair and hold buffers"
        if re.fullmatch(r"_\d+_", name):
            return "unnamed"
        return "The rest"

    units = {name: unit_of(name) for name in rows}
    fed = {}
    frontier = collections.deque()
    for name, unit in units.items():
        if unit in UNITS and name in instances:
            for pin, net in instances[name]["pins"].items():
                if direction(libraries[instances[name]["cell"]], pin) == "input":
                    frontier.append((net, unit))
    while frontier:
        net, unit = frontier.popleft()
        if net not in drivers:
            continue
        name = drivers[net][0]
        if units[name] not in ("unnamed", "Repair and hold buffers") or name in fed:
            continue
        fed[name] = unit
        for pin, source in instances[name]["pins"].items():
            if direction(libraries[instances[name]["cell"]], pin) == "input":
                frontier.append((source, unit))
    order = UNITS + [label for label, _ in SRAM_KINDS] + ["Clock tree and clock gates", "Repair and hold buffers", "The rest"]
    named, feeding, counted = collections.Counter(), collections.Counter(), collections.Counter()
    for name, row in rows.items():
        unit = units[name]
        if unit == "unnamed":
            target = fed.get(name, "The rest")
            feeding[target] += row["total"]
            counted[target] += 1
        else:
            named[unit] += row["total"]
            counted[unit] += 1 if name in instances else 0
    table = []
    for unit in order:
        label = f"``{unit}``" if unit in UNITS else unit
        shown = feeding[unit] if unit in UNITS or unit == "The rest" else None
        table.append([label, f"{counted[unit]:,}", milliwatts(named[unit]), "-" if shown is None else milliwatts(shown),
                      milliwatts(named[unit] + feeding[unit]), share(named[unit] + feeding[unit], total)])
    table.append(["Total", f"{sum(counted.values()):,}", milliwatts(sum(named.values())), milliwatts(sum(feeding.values())),
                  milliwatts(total), "100.0%"])
    print(list_table("Power by unit", ["Unit", "Cells", "Named cells (mW)", "Unnamed logic (mW)", "Total (mW)", "Share"],
                     table, [34, 12, 14, 14, 14, 12]))
    repair_split = collections.Counter()
    for name, row in rows.items():
        if units[name] == "Repair and hold buffers":
            repair_split[REPAIR.match(name).group(1)] += row["total"]

    # CLOCK GATE DOMAINS
    clock_cells = {name for name in rows if group[name] == "clock"}
    flops = [name for name in rows if group[name] == "sequential" and name in instances and rows[name]["cell"] not in macros]
    domain = {}
    for name in flops:
        domain[name] = trace_domain(instances[name]["pins"].get("CLK"), instances, libraries, drivers, clock_cells, ports)
    for name in clock_cells:
        domain[name] = trace_domain(clock_input(instances[name], libraries), instances, libraries, drivers, clock_cells, ports)
    domains = GATES + ["clk", "pclk", "unclocked"]
    if unknown := {value for value in domain.values() if value not in domains}:
        fail(f"clock domains {sorted(unknown)} are not known")
    table = []
    for label in domains:
        members = [name for name in flops if domain[name] == label]
        buffers = [name for name in clock_cells if domain[name] == label]
        gate = f"{label}.u_icg"
        enable = f"{100 * activity[gate + '.GATE'][1]:.1f}%" if gate + ".GATE" in activity else "-"
        flop_power = sum(rows[name]["total"] for name in members)
        buffer_power = sum(rows[name]["total"] for name in buffers)
        title = {"clk": "clk, free-running", "pclk": "pclk", "unclocked": "no clock (spare flops)"}.get(label, f"``{label}``")
        table.append([title, enable, f"{len(members):,}", milliwatts(flop_power), f"{len(buffers):,}", milliwatts(buffer_power)])
    table.append(["Total", "", f"{len(flops):,}", milliwatts(sum(rows[name]["total"] for name in flops)), f"{len(clock_cells):,}",
                  milliwatts(sum(rows[name]["total"] for name in clock_cells))])
    print(list_table("Flops and clock cells by clock-gate domain",
                     ["Domain", "Gate open", "Flops", "Flops (mW)", "Clock cells", "Clock cells (mW)"], table, [30, 12, 12, 14, 14, 14]))

    # CLOCK PINS AS SIGN-OFF READS THEM
    # The power check adds an entry without a condition to the weighted state entries, so an idle flop reads
    # about twice its Liberty figure. The savings follow the check, since the target is measured by it.
    def clock_pin_power(name):
        cell = libraries[rows[name]["cell"]]
        density = activity.get(f"{name}.CLK", (0.0, 0.0))[0]
        watts = 0.0
        for when, _, energies in pin_power_groups(cell, "CLK", slew):
            duty = probability(parse_expression(when), lambda pin: activity.get(f"{name}.{pin}", (0.0, 0.0))[1]) if when else 1.0
            watts += duty * sum(energies.values()) / 2 * joules * density
        return watts

    joules = 1e-12
    clock_pins = {name: clock_pin_power(name) for name in flops}

    # REGISTER GROUPS
    def group_name(name):
        base = re.sub(r"\$_\w+$", "", name)
        for pattern, group in ENTRY_GROUPS:
            if match := re.fullmatch(pattern, base):
                return match.expand(group)
        return re.sub(r"(\[\d+\])+$", "", base)

    groups = collections.defaultdict(list)
    for name in flops:
        if not name.startswith("spare_"):
            groups[group_name(name)].append(name)
    holds, methods, hold_cells = {}, {}, {}
    for name in flops:
        holds[name], methods[name], hold_cells[name] = hold_share(name, instances, libraries, drivers, functions, net_chance)
    wanted = {member for _, members in NAMED_GROUPS for member in members}
    if missing := sorted(wanted - set(groups)):
        fail(f"the named register groups {missing} are not in the netlist")
    largest = sorted((key for key, members in groups.items() if len(members) >= SMALLEST_GROUP),
                     key=lambda key: (-len(groups[key]), key))[:LARGEST]

    def group_row(key):
        members = groups[key]
        seen = [holds[name] for name in members if holds[name] is not None]
        load = 1 - sum(seen) / len(seen) if seen else 1.0
        kinds = collections.Counter(methods[name] for name in members).most_common()
        how = ", ".join(f"{kind} ({count})" if len(kinds) > 1 else kind for kind, count in kinds)
        places = sorted({domain[name] for name in members})
        return [f"``{key}``" + (" (named)" if key in wanted else ""), str(len(members)),
                ", ".join(place if place in ("clk", "pclk") else f"``{place}``" for place in places),
                milliwatts(sum(rows[name]["total"] for name in members)),
                milliwatts(sum(clock_pins[name] for name in members)), f"{100 * load:.1f}%", how]

    chosen = largest + [key for _, members in NAMED_GROUPS for key in members if key not in largest]
    print(list_table(f"Register groups: the {LARGEST} largest and the named ones",
                     ["Group", "Flops", "Domain", "Flops (mW)", "Clock pins (mW)", "Cycles with a load", "Load share from"],
                     [group_row(key) for key in chosen], [36, 8, 14, 10, 10, 10, 16]))
    found = collections.Counter(methods[name] for name in flops)
    print(f"Load shares of all {len(flops):,} flops: " + ", ".join(f"{kind} {count:,}" for kind, count in found.most_common()) + ".\n")

    # CLOCK TREE
    level = {}
    for root in ("clk", "pclk"):
        frontier = [(root, 0)]
        while frontier:
            net, depth = frontier.pop()
            for name, _ in loads.get(net, []):
                if name in clock_cells and name not in level and clock_input(instances[name], libraries) == net:
                    level[name] = (root, depth + 1)
                    frontier.append((clock_output(instances[name], libraries), depth + 1))
    if unreached := [name for name in clock_cells if name not in level]:
        fail(f"{unreached[0]} and {len(unreached) - 1} more clock cells are not reached from clk or pclk")
    sinks, flop_sinks = collections.Counter(), collections.Counter()
    flop_set = set(flops)
    for name in clock_cells:
        output = clock_output(instances[name], libraries)
        sinks[name] = sum(1 for load, _ in loads.get(output, []) if load not in clock_cells)
        flop_sinks[name] = sum(1 for load, _ in loads.get(output, []) if load in flop_set)
    table = []
    for root in ("clk", "pclk"):
        for depth in sorted({value[1] for value in level.values() if value[0] == root}):
            members = [name for name in clock_cells if level[name] == (root, depth)]
            sizes = collections.Counter(rows[name]["cell"].replace("sg13g2_", "") for name in members)
            leaves = sum(sinks[name] for name in members)
            table.append([root, str(depth), str(len(members)), ", ".join(f"{count} {cell}" for cell, count in sorted(sizes.items())),
                          str(leaves), milliwatts(sum(rows[name]["internal"] for name in members)),
                          milliwatts(sum(rows[name]["switching"] + rows[name]["leakage"] for name in members)),
                          milliwatts(sum(rows[name]["total"] for name in members))])
    table.append(["Total", "", str(len(clock_cells)), "", str(sum(sinks.values())),
                  milliwatts(sum(rows[name]["internal"] for name in clock_cells)),
                  milliwatts(sum(rows[name]["switching"] + rows[name]["leakage"] for name in clock_cells)),
                  milliwatts(sum(rows[name]["total"] for name in clock_cells))])
    print(list_table("Clock tree by level from each root",
                     ["Root", "Level", "Cells", "Kinds", "Sinks", "Internal (mW)", "Switching (mW)", "Total (mW)"],
                     table, [8, 8, 8, 30, 10, 12, 12, 12]))
    table = []
    for cell in sorted({rows[name]["cell"] for name in clock_cells}):
        members = [name for name in clock_cells if rows[name]["cell"] == cell]
        table.append([cell, str(len(members)), f"{sum(sinks[name] for name in members) / len(members):.1f}",
                      milliwatts(sum(rows[name]["internal"] for name in members)),
                      milliwatts(sum(rows[name]["switching"] + rows[name]["leakage"] for name in members)),
                      milliwatts(sum(rows[name]["total"] for name in members))])
    print(list_table("Clock cells by size", ["Cell", "Count", "Sinks each", "Internal (mW)", "Switching (mW)", "Total (mW)"],
                     table, [30, 12, 12, 14, 14, 14]))

    # FLOP CLOCK PIN
    idle = [name for name in flops if rows[name]["cell"] == "sg13g2_sdfrbpq_1"
            and activity.get(f"{name}.CLK", (0, 0))[0] >= 0.99 * 2 * edges
            and activity.get(f"{name}.D", (1, 0))[0] == 0 and activity.get(f"{name}.Q", (1, 0))[0] == 0
            and activity.get(f"{name}.SCE", (0, 1))[1] == 0]
    if not idle:
        fail("no idle sg13g2_sdfrbpq_1 under a running clock")
    read_internal = statistics.median(rows[name]["internal"] for name in idle)
    flop_cell = standard["sg13g2_sdfrbpq_1"]
    entries = pin_power_groups(flop_cell, "CLK", slew)
    state = {"D": 0, "Q": 0, "SCE": 0, "SCD": 0, "RESET_B": 1}
    conditional = [sum(energies.values()) for when, _, energies in entries
                   if when and probability(parse_expression(when), lambda pin: state[pin]) == 1]
    unconditional = [sum(energies.values()) for when, _, energies in entries if not when]
    if len(conditional) != 1 or len(unconditional) != 1:
        fail("sg13g2_sdfrbpq_1's CLK pin has not one state entry and one unconditional entry for an idle flop")
    table = [["Sign-off's reading, internal power", f"{read_internal * 1e6:.3f}", f"median of {len(idle):,} idle flops"],
             ["Liberty, CLK entry for D = Q = 0, SCE = 0", f"{conditional[0] * joules * edges * 1e6:.3f}",
              f"{conditional[0]:.4f} pJ a cycle at {slew * 1e3:.0f} ps"],
             ["Liberty, CLK entry without a condition", f"{unconditional[0] * joules * edges * 1e6:.3f}",
              f"{unconditional[0]:.4f} pJ a cycle"],
             ["Both entries added", f"{(conditional[0] + unconditional[0]) * joules * edges * 1e6:.3f}", ""]]
    print(list_table(f"Clock pin of an idle sg13g2_sdfrbpq_1 at {period:.3f} ns", ["Figure", "uW", "Notes"], table, [50, 14, 36]))

    # SRAMS
    table = []
    idle_total = collections.Counter()
    for name in sorted(name for name in rows if rows[name]["cell"] in macros):
        cell = libraries[rows[name]["cell"]]
        spent = 0.0
        for side in ("A", "B"):
            clock = activity.get(f"{name}.{side}_CLK", (0, 0))[0] / 2
            for when, _, energies in pin_power_groups(cell, f"{side}_CLK", slew):
                node = parse_expression(when) if when else ("const", 1)
                if when and "!" + f"{side}_MEN" in re.sub(r"\s", "", when).split("&"):
                    spent += probability(node, lambda pin: activity.get(f"{name}.{pin}", (0, 0))[1]) * \
                        energies.get("rise_power", 0) * joules * clock
        idle_total[name.split(".")[0][:-1] if name[:4] in ("hash", "hist") else name.split(".")[0]] += spent
        table.append([f"``{name.split('.')[0]}``", rows[name]["cell"], milliwatts(rows[name]["total"]), milliwatts(spent)])
    table.append(["Total", "", milliwatts(parts["macro"]), milliwatts(sum(idle_total.values()))])
    print(list_table("SRAM macros", ["Macro", "Cell", "Power (mW)", "Clock edges with MEN low (mW)"], table, [16, 40, 16, 20]))

    # REGISTER CLOCK GATES
    gate = standard["sg13g2_slgcp_1"]
    fanout = int(float(standard_body["attributes"].get("default_max_fanout", "8")))
    flop_pin = float(flop_cell["pins"]["CLK"]["attributes"]["capacitance"])
    gate_pin = float(gate["pins"]["CLK"]["attributes"]["capacitance"])
    gate_clock = sum(sum(energies.values()) for when, related, energies in pin_power_groups(gate, "CLK", slew) if not when)
    gate_output = [sum(energies.values()) for when, related, energies in pin_power_groups(gate, "GCLK", slew, fanout * flop_pin)
                   if related == "CLK"]
    if len(gate_output) != 1:
        fail("sg13g2_slgcp_1 has not one GCLK power entry from CLK")
    leaves = [name for name in clock_cells if flop_sinks[name]]
    leaf_internal = sum(rows[name]["internal"] for name in leaves) / len(leaves)
    per_sink = sum(rows[name]["switching"] for name in leaves) / sum(flop_sinks[name] for name in leaves)
    leaf_of = {}
    for name in leaves:
        for load, _ in loads[clock_output(instances[name], libraries)]:
            if load in flop_set:
                leaf_of[load] = name
    gated = set()
    table, gate_savings = [], 0.0
    for label, members in NAMED_GROUPS:
        names = [name for key in members for name in groups[key]]
        gated |= set(names)
        count = len(names)
        closed = sum(holds[name] or 0.0 for name in names) / count
        pins = sum(clock_pins[name] for name in names)
        internal = sum(rows[leaf_of[name]]["internal"] / flop_sinks[leaf_of[name]] for name in names if name in leaf_of)
        switching = sum(rows[leaf_of[name]]["switching"] / flop_sinks[leaf_of[name]] for name in names if name in leaf_of)
        hold_logic = sum(rows[cell]["total"] for cell in {cell for name in names for cell in hold_cells[name]})
        gates = math.ceil(count / arguments.flops_per_gate)
        below = math.ceil(count / fanout) if arguments.flops_per_gate > fanout else 0
        cost = gates * (gate_clock + gate_output[0] * (1 - closed)) * joules * edges + \
            below * leaf_internal * (1 - closed) + gates * per_sink * gate_pin / flop_pin
        saving = pins * closed + internal + switching * closed + hold_logic - cost
        gate_savings += saving
        table.append([label, str(count), f"{100 * (1 - closed):.1f}%", milliwatts(pins), milliwatts(pins * closed),
                      milliwatts(internal + switching * closed), milliwatts(hold_logic), f"{gates}, {below}", milliwatts(cost),
                      milliwatts(saving)])
    table.append(["Total", str(len(gated)), "", "", "", "", "", "", "", milliwatts(gate_savings)])
    print(list_table("Register clock gates on the named groups (estimate)",
                     ["Group", "Flops", "Cycles with a load", "Clock pins (mW)", "Saved on clock pins (mW)", "Saved on leaf buffers (mW)",
                      "Hold logic (mW)", "Gates, buffers below", "Cost (mW)", "Saving (mW)"], table, [22, 7, 9, 9, 9, 9, 9, 8, 9, 9]))
    print(f"Each gate is one sg13g2_slgcp_1 for up to {arguments.flops_per_gate} flops, with one leaf buffer below it for every {fanout} flops above {fanout}. "
          f"The gate takes {gate_clock:.4f} pJ a cycle on CLK, and {gate_output[0]:.4f} pJ a cycle on GCLK while open "
          f"(Liberty, {slew * 1e3:.0f} ps, {fanout * flop_pin:.3f} pF). A leaf buffer takes {leaf_internal * 1e6:.3f} uW of internal power "
          f"and each of its flops {per_sink * 1e6:.3f} uW of net switching, as sign-off reads them.\n")

    others = collections.defaultdict(list)
    for key, members in groups.items():
        running = [name for name in members if domain[name] not in ("u_dec_cg", "unclocked") and holds[name] is not None]
        if key not in wanted and len(running) >= SMALLEST_GROUP and sum(holds[name] for name in running) / len(running) >= 0.5:
            others[key] = running
    spare_pins = sum(clock_pins[name] * holds[name] for members in others.values() for name in members)
    print(f"Outside the named groups, {len(others)} groups of {SMALLEST_GROUP} flops or more under a running clock load in "
          f"fewer than half the cycles: {sum(len(members) for members in others.values()):,} flops, whose clock pins read "
          f"{milliwatts(spare_pins)} mW in cycles without a load ("
          + ", ".join(f"``{key}`` {milliwatts(sum(clock_pins[name] * holds[name] for name in members))}"
                      for key, members in sorted(others.items(), key=lambda item: -sum(clock_pins[name] * holds[name] for name in item[1]))[:6])
          + ").\n")

    # CLOCK TREE OPTIONS
    rest = [name for name in flops if name in leaf_of and name not in gated]
    rest_leaves = sum(1 - sum(1 for load, _ in loads[clock_output(instances[name], libraries)] if load in gated) / flop_sinks[name]
                      for name in leaves)
    fewest = math.ceil(len(rest) / fanout)
    smallest = [name for name in leaves if rows[name]["cell"] == "sg13g2_buf_2"]
    small_internal = sum(rows[name]["internal"] for name in smallest) / len(smallest)
    larger = [name for name in leaves if rows[name]["cell"] != "sg13g2_buf_2"]
    kept = {name: sum(1 for load, _ in loads[clock_output(instances[name], libraries)] if load in flop_set and load not in gated)
            / flop_sinks[name] for name in leaves}
    options = [("Leaf level at the fanout limit",
                f"{rest_leaves:,.0f} leaf buffers for the {len(rest):,} flops left ungated, {fewest:,} at {fanout} flops each",
                (rest_leaves - fewest) * leaf_internal),
               ("Leaf buffers at sg13g2_buf_2",
                f"{len(larger):,} larger leaf buffers, for their ungated flops, at the {small_internal * 1e6:.3f} uW of a buf_2 leaf",
                sum((rows[name]["internal"] - small_internal) * kept[name] for name in larger))]
    print(list_table("Clock tree options (estimate)", ["Option", "Basis", "Saving (mW)"],
                     [[label, basis, milliwatts(watts)] for label, basis, watts in options], [30, 55, 15]))
    tree_saving = {label: watts for label, _, watts in options}

    # COMBINATIONAL AND REPAIR CELLS
    def drive(cell):
        match = re.search(r"_(\d+)$", cell)
        return int(match.group(1)) if match else 0

    def output_energy(cell):
        entries = [energies for pin in output_pins(standard[cell]) for _, _, energies in pin_power_groups(standard[cell], pin, 0.1, 0.0234)]
        return sum(sum(energies.values()) for energies in entries) / max(1, len(entries))

    table, downsizing = [], 0.0
    for label, select in [("Combinational, drive 1", lambda name, size: units[name] != "Repair and hold buffers" and size == 1),
                          ("Combinational, drive 2 and up", lambda name, size: units[name] != "Repair and hold buffers" and size > 1),
                          ("Repair buffers, drive 1", lambda name, size: units[name] == "Repair and hold buffers" and size == 1),
                          ("Repair buffers, drive 2 and up", lambda name, size: units[name] == "Repair and hold buffers" and size > 1)]:
        members = [name for name, row in rows.items() if group[name] == "combinational" and name in instances
                   and row["cell"] in standard and select(name, drive(row["cell"]))]
        saved = 0.0
        for name in members:
            cell = rows[name]["cell"]
            single = re.sub(r"_\d+$", "_1", cell)
            if drive(cell) > 1 and single in standard and not name.startswith("hold") and output_pins(standard[cell]):
                saved += rows[name]["internal"] * max(0.0, 1 - output_energy(single) / output_energy(cell))
        downsizing += saved
        table.append([label, f"{len(members):,}", milliwatts(sum(rows[name]["internal"] for name in members)),
                      milliwatts(sum(rows[name]["switching"] for name in members)), milliwatts(sum(rows[name]["total"] for name in members)),
                      milliwatts(saved) if saved else "-"])
    print(list_table("Combinational and repair cells by drive",
                     ["Cells", "Count", "Internal (mW)", "Switching (mW)", "Total (mW)", "At drive 1 (mW saved)"], table,
                     [30, 10, 14, 14, 14, 18]))
    print("Repair and hold buffers by kind: " + ", ".join(f"{kind} {milliwatts(watts)} mW" for kind, watts in repair_split.most_common()) + ".\n")

    # MEASURES
    hash_idle = idle_total["hash"]
    measures = [("Register clock gates on the named groups", gate_savings),
                ("Hash SRAMs' REN and WEN held low while MEN is low", hash_idle),
                ("Clock tree, leaf level at the fanout limit", tree_saving["Leaf level at the fanout limit"]),
                ("Downsizing on paths with slack", downsizing)]
    whole = sum(watts for _, watts in measures) * 1e3
    needed = total * 1e3 - arguments.target
    rows_out = [[label, milliwatts(watts)] for label, watts in measures]
    rows_out.append(["All measures", f"{whole:.3f}"])
    rows_out.append(["With the leaf buffers at sg13g2_buf_2 instead", f"{whole + (tree_saving['Leaf buffers at sg13g2_buf_2'] - tree_saving['Leaf level at the fanout limit']) * 1e3:.3f}"])
    rows_out.append([f"Needed for {arguments.target:g} mW", f"{needed:.3f}"])
    rows_out.append(["Short of the target" if whole < needed else "Margin over the target", f"{abs(needed - whole):.3f}"])
    print(list_table("Expected savings (estimate)", ["Measure", "mW"], rows_out, [70, 30]))

if __name__ == "__main__":
    main()
