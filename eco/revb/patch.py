#!/usr/bin/env python3
import argparse
import glob
import random
import re
import sys

sys.setrecursionlimit(100000)

WIDTH = 2048
MASK = (1 << WIDTH) - 1


# LIBERTY
def tokenize_function(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'()*&+|^]|[01]", text)


def parse_function(text):
    """Liberty function to a Python expression over pin names, with ~ for NOT."""
    tokens = tokenize_function(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise ValueError(text)
            result = f"({inner})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        else:
            result = f"p['{token}']"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def parse_and():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return " ^ ".join(f"({t})" for t in terms)

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return " | ".join(f"({t})" for t in terms)

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(text)
    return expression


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            start = match.end()
            depth = 1
            index = start
            while depth:
                next_open = text.find("{", index)
                next_close = text.find("}", index)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    index = next_open + 1
                else:
                    depth -= 1
                    index = next_close + 1
            body = text[start:index]
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            outputs = {}
            for pin, (direction, function) in pins.items():
                if direction == "output":
                    outputs[pin] = None if sequential or function is None else compile(
                        parse_function(function), name + "." + pin, "eval")
            cells[name] = {"inputs": [p for p, (d, _) in pins.items() if d == "input"],
                           "outputs": outputs, "sequential": sequential}
    return cells


# NETLIST
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    identifier = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
    vectors = {}
    ports = {"input": [], "output": []}
    for match in re.finditer(r"\b(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(" + identifier + r")\s*;", body):
        kind, high, low, name = match.groups()
        name = name.lstrip("\\")
        if high is not None:
            vectors[name] = (int(high), int(low))
        if kind in ports:
            if high is None:
                ports[kind].append(name)
            else:
                step = 1 if int(high) >= int(low) else -1
                ports[kind].extend(f"{name}[{i}]" for i in range(int(low), int(high) + step, step))

    def net_name(expression):
        expression = expression.strip()
        if re.fullmatch(r"\d+'[bh][01]", expression):
            return "1'b" + expression[-1]
        if expression.startswith("\\"):
            return expression[1:].strip()
        return expression.replace(" ", "")

    instances = {}
    for match in re.finditer(r"(?:(?<=;)|^)\s*([A-Za-z_][A-Za-z0-9_]*)\s+(" + identifier + r")\s*\((.*?)\)\s*;",
                             body, flags=re.S):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", connections):
            expression = pin.group(2).strip()
            if not expression:
                continue
            if expression.startswith("{"):
                bits = [b for b in re.split(r",", expression.strip("{} ")) if b.strip()]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{index}]"] = net_name(bit)
            else:
                pins[pin.group(1)] = net_name(expression)
        instances[name.lstrip("\\")] = (master, pins)
    aliases = {}
    for match in re.finditer(r"assign\s+(" + identifier + r"(?:\s*\[\d+\])?)\s*=\s*([^;]+);", body):
        aliases[net_name(match.group(1))] = net_name(match.group(2))
    return {"instances": instances, "ports": ports, "aliases": aliases}


# SIMULATION
class Design:
    def __init__(self, netlist, cells, source_values):
        self.instances = netlist["instances"]
        self.cells = cells
        self.aliases = netlist["aliases"]
        self.driver = {}
        self.loads = {}
        self.sources = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None and not master.startswith("fakeram"):
                if pins:
                    sys.exit(f"patch: no Liberty for {master}")
                continue
            for pin, net in pins.items():
                if (cell is not None and pin in cell["outputs"]) or (cell is None and pin.startswith("rd_out")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in netlist["ports"]["input"]:
            self.sources[port] = source_values(port)
        self.source_values = source_values
        self.values = {}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        if net in self.sources:
            result = self.sources[net]
        elif net in self.aliases:
            result = self.value(self.aliases[net])
        elif net in self.driver:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            cell = self.cells.get(master)
            if cell is None or cell["sequential"] or cell["outputs"][pin] is None:
                result = self.source_values(name + "/" + pin)
            else:
                inputs = {p: self.value(pins[p]) if p in pins else 0 for p in cell["inputs"]}
                result = eval(cell["outputs"][pin], {"MASK": MASK}, {"p": inputs}) & MASK
        else:
            result = self.source_values("undriven:" + net)
        self.values[net] = result
        return result


def is_flop(master):
    return master.startswith(("DFF", "SDF"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="revb_eco")
    arguments = parser.parse_args()

    base = read_netlist(arguments.base)
    new = read_netlist(arguments.new)
    masters = {m for m, _ in base["instances"].values()} | {m for m, _ in new["instances"].values()}
    cells = read_liberty(sorted(glob.glob(arguments.lib_dir + "/asap7sc7p5t_*_SS_*.lib")), masters)

    # Every source (port, register, macro pin) gets the same random word in both netlists. The scan enable
    # is held low, as in functional mode.
    generator = random.Random(7)
    drawn = {}

    def source_values(key):
        if key == "scan_en":
            return 0
        if key not in drawn:
            drawn[key] = generator.getrandbits(WIDTH)
        return drawn[key]

    old = Design(base, cells, source_values)
    fresh = Design(new, cells, source_values)

    # Placement of the signed-off cells, for picking the nearest of equal nets
    places = {}
    in_components = False
    for line in open(arguments.base_def):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))

    # Signatures of every old net
    by_signature = {}
    for net in list(old.driver) + list(old.sources):
        signature = old.value(net)
        if signature in (0, MASK):
            continue
        by_signature.setdefault(signature, []).append(net)
    tie = {}
    for name, (master, pins) in base["instances"].items():
        if master.startswith("TIELO"):
            tie.setdefault(0, pins.get("L"))
        if master.startswith("TIEHI"):
            tie.setdefault(MASK, pins.get("H"))

    # Registers whose next state changed, or that are new
    changed = []
    added = []
    for name, (master, pins) in new["instances"].items():
        if not is_flop(master):
            continue
        if name not in base["instances"]:
            added.append(name)
            continue
        if fresh.value(pins["D"]) != old.value(base["instances"][name][1]["D"]):
            changed.append(name)
    removed = [name for name, (master, _) in base["instances"].items()
               if is_flop(master) and name not in new["instances"]]
    outputs_changed = [port for port in new["ports"]["output"]
                       if fresh.value(port) != old.value(port) and not port.startswith("scan_out")]
    if removed or outputs_changed:
        sys.exit(f"patch: registers removed {removed}, outputs changed {outputs_changed}")

    targets = changed + added
    centre = [0, 0]
    located = [places[n] for n in changed if n in places]
    if located:
        centre = [sum(p[0] for p in located) / len(located), sum(p[1] for p in located) / len(located)]

    def distance(net):
        driver = old.driver.get(net)
        if driver is None or driver[0] not in places:
            return 1e12
        x, y = places[driver[0]]
        return abs(x - centre[0]) + abs(y - centre[1])

    # CONE COPY
    # A new net takes an old net of the same signature where one exists, the output of an inverter where
    # only the complement exists, and otherwise a copy of its driving gate.
    edits = []
    resolved = {}
    counter = [0]
    new_flop_outputs = {}
    for name in added:
        master, pins = new["instances"][name]
        new_flop_outputs[pins["QN"]] = name

    def fresh_name(kind):
        counter[0] += 1
        return f"{arguments.prefix}_{kind}_{counter[0]}"

    def resolve(net):
        if net in resolved:
            return resolved[net]
        if net in new_flop_outputs:
            result = ("new", arguments.prefix + "_" + re.sub(r"\$.*", "", new_flop_outputs[net]) + "_qn")
            resolved[net] = result
            return result
        if net in new["aliases"]:
            result = resolve(new["aliases"][net])
            resolved[net] = result
            return result
        signature = fresh.value(net)
        if signature in tie:
            result = ("old", tie[signature])
        elif signature in by_signature:
            result = ("old", min(by_signature[signature], key=distance))
        else:
            driver = fresh.driver.get(net)
            if driver is None:
                sys.exit(f"patch: {net} has no driver and no match")
            name, pin = driver
            master, pins = new["instances"][name]
            cell = cells[master]
            if cell["sequential"]:
                sys.exit(f"patch: {net} comes from register {name} with no match")
            inverse = (~signature) & MASK
            direct = all(fresh.value(pins[p]) in by_signature for p in cell["inputs"] if p in pins)
            if inverse in by_signature and not direct:
                source = min(by_signature[inverse], key=distance)
                output = fresh_name("net")
                edits.append(("cell", fresh_name("inv"), "INVx1_ASAP7_75t_L", {"A": ("old", source), "Y": ("new", output)}))
                result = ("new", output)
            else:
                connections = {p: resolve(pins[p]) for p in cell["inputs"] if p in pins}
                output = fresh_name("net")
                connections[pin] = ("new", output)
                edits.append(("cell", fresh_name("cell"), master, connections))
                result = ("new", output)
        resolved[net] = result
        return result

    for name in targets:
        master, pins = new["instances"][name]
        resolve(pins["D"])

    # TCL
    with open(arguments.tcl, "w") as handle:
        handle.write("# Written by eco/revb/patch.py\n")
        handle.write("set patch_cells {}\n")
        handle.write("set patch_nets {}\n")
        nets = set()
        for edit in edits:
            for kind, net in edit[3].values():
                if kind == "new":
                    nets.add(net)
        for name in added:
            nets.add(resolve(new["instances"][name][1]["QN"])[1])
        for net in sorted(nets):
            handle.write(f"lappend patch_nets [odb::dbNet_create $block {{{net}}}]\n")
        for _, name, master, connections in edits:
            handle.write(f"eco_cell {{{name}}} {master} {{")
            handle.write(" ".join(f"{pin} {kind} {{{net}}}" for pin, (kind, net) in connections.items()))
            handle.write("}\n")
        for name in added:
            master, pins = new["instances"][name]
            kind, d_net = resolve(pins["D"])
            sibling = next(c for c in changed if new["instances"][c][1].get("CLK") == pins.get("CLK"))
            handle.write(f"eco_flop {{{name}}} {master} {kind} {{{d_net}}} {{{resolve(pins['QN'])[1]}}} {{{sibling}}}\n")
        for name in changed:
            kind, d_net = resolve(new["instances"][name][1]["D"])
            handle.write(f"eco_next_state {{{name}}} {kind} {{{d_net}}}\n")

    with open(arguments.report, "w") as handle:
        handle.write(f"registers changed {len(changed)}\n")
        for name in changed:
            handle.write(f"  {name}\n")
        handle.write(f"registers added {len(added)}\n")
        for name in added:
            handle.write(f"  {name}\n")
        handle.write(f"gates copied {sum(1 for e in edits if e[1].split('_')[-2] == 'cell')}\n")
        handle.write(f"inverters added {sum(1 for e in edits if e[1].split('_')[-2] == 'inv')}\n")
        for _, name, master, connections in edits:
            handle.write(f"  {name} {master} " + " ".join(f"{p}={n}" for p, (_, n) in connections.items()) + "\n")
    print(f"patch: {len(changed)} registers changed, {len(added)} added, {len(edits)} cells")


if __name__ == "__main__":
    main()
