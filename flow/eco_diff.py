#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

CLOCK_PINS = {"CLK", "clk", "wclk", "rclk"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}
CELL_FUNCTION = re.compile(r"^([A-Z0-9]+?)x\d+(?:p\d+)?f?_ASAP7_75t_[A-Z]+$")


def is_sequential(cell):
    return cell.startswith(("DFF", "SDF", "ICG", "fake"))


def function_of(cell):
    match = CELL_FUNCTION.match(cell)
    return match.group(1) if match else cell


def db_name(reference):
    """Name of a net or instance as OpenDB stores it."""
    if reference.startswith("\\"):
        return reference[1:].replace("[", "\\[").replace("]", "\\]")
    return reference


class Netlist:
    def __init__(self, path):
        self.cells = {}       # instance -> cell type
        self.pins = {}        # instance -> {pin: net}
        self.driver = {}      # net -> (instance, pin), or ("PORT", name)
        self.loads = {}       # net -> [(instance, pin)]
        self.outputs = []     # output port nets
        self.read(path)

    def read(self, path):
        text = open(path).read()
        body = text[text.index(");") + 2:]
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                for bit in bits:
                    if kind == "input":
                        self.driver[bit] = ("PORT", bit)
                    else:
                        self.outputs.append(bit)
        token = r"(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"
        instance_pattern = re.compile(r"^  ([A-Za-z_][A-Za-z0-9_]*) (\\\S+ |[A-Za-z_][A-Za-z0-9_]*) ?\($")
        pin_pattern = re.compile(r"^    \.([A-Za-z0-9_]+)\((.*)\),?$")
        current = None
        for line in body.splitlines():
            if current is None:
                match = instance_pattern.match(line)
                if match:
                    current = db_name(match.group(2)).rstrip()
                    self.cells[current] = match.group(1)
                    self.pins[current] = {}
                continue
            if line.strip() == ");":
                current = None
                continue
            match = pin_pattern.match(line)
            if not match:
                sys.exit(f"ECO_DIFF FAIL: unparsed line in {path}: {line.strip()}")
            pin, expression = match.groups()
            expression = expression.strip()
            if expression.startswith("{"):
                nets = re.findall(token, expression[1:-1])
                for index, net in enumerate(nets):
                    self.connect(current, f"{pin}[{len(nets) - 1 - index}]", db_name(net.rstrip()), pin)
            elif expression:
                net = re.fullmatch(token, expression + (" " if expression.startswith("\\") else ""))
                if not net:
                    sys.exit(f"ECO_DIFF FAIL: unparsed connection in {path}: {line.strip()}")
                self.connect(current, pin, db_name(expression), pin)

    def connect(self, instance, pin, net, base_pin):
        self.pins[instance][pin] = net
        if base_pin in OUTPUT_PINS:
            self.driver[net] = (instance, pin)
        else:
            self.loads.setdefault(net, []).append((instance, pin))

    def rename(self, old, new):
        self.cells[new] = self.cells.pop(old)
        self.pins[new] = self.pins.pop(old)
        for net, source in self.driver.items():
            if source[0] == old:
                self.driver[net] = (new, source[1])
        for net, loads in self.loads.items():
            self.loads[net] = [(new if i == old else i, p) for i, p in loads]

    def endpoints(self):
        """Every input of a register, clock gate or macro, and every output port."""
        points = {}
        for instance, cell in self.cells.items():
            if is_sequential(cell):
                for pin, net in self.pins[instance].items():
                    if pin.split("[")[0] not in OUTPUT_PINS:
                        points[(instance, pin)] = net
        for port in self.outputs:
            points[("PORT", port)] = port
        return points


class Shapes:
    """Gives each net a number that is equal for structurally equal cones."""

    def __init__(self):
        self.table = {}

    def number(self, key):
        return self.table.setdefault(key, len(self.table))

    def label(self, netlist):
        labels = {}
        for start in list(netlist.driver) + list(netlist.loads):
            if start in labels:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in labels:
                    stack.pop()
                    continue
                source = netlist.driver.get(net)
                if source is None:
                    labels[net] = self.number(("UNDRIVEN", net))
                    stack.pop()
                    continue
                instance, pin = source
                if instance == "PORT":
                    labels[net] = self.number(("PORT", net))
                    stack.pop()
                    continue
                cell = netlist.cells[instance]
                if is_sequential(cell):
                    labels[net] = self.number(("SEQ", instance, pin))
                    stack.pop()
                    continue
                if cell.startswith("TIE"):
                    labels[net] = self.number(("TIE", pin))
                    stack.pop()
                    continue
                inputs = sorted((p, n) for p, n in netlist.pins[instance].items() if p not in OUTPUT_PINS)
                waiting = [n for _, n in inputs if n not in labels]
                if waiting:
                    stack.extend(waiting)
                    continue
                function = function_of(cell)
                if function == "BUF":
                    labels[net] = labels[inputs[0][1]]
                else:
                    labels[net] = self.number((function, pin, tuple(labels[n] for _, n in inputs)))
                stack.pop()
        return labels


def output_nets(netlist, instance):
    return [n for p, n in netlist.pins[instance].items() if p.split("[")[0] in OUTPUT_PINS]


def input_nets(netlist, instance):
    return [n for p, n in netlist.pins[instance].items() if p.split("[")[0] not in OUTPUT_PINS]


def is_gate(netlist, instance):
    return instance in netlist.cells and not is_sequential(netlist.cells[instance])


def fanout_cells(netlist, nets):
    """Gates in the transitive fanout of the nets, up to registers, macros and ports."""
    cells = set()
    stack = list(nets)
    while stack:
        for instance, _ in netlist.loads.get(stack.pop(), []):
            if instance not in cells and is_gate(netlist, instance):
                cells.add(instance)
                stack.extend(output_nets(netlist, instance))
    return cells


def fanin_cells(netlist, nets):
    """Gates in the transitive fanin of the nets, down to registers, macros and ports."""
    cells = set()
    stack = list(nets)
    while stack:
        source = netlist.driver.get(stack.pop())
        if source is None or source[0] == "PORT" or source[0] in cells or not is_gate(netlist, source[0]):
            continue
        cells.add(source[0])
        stack.extend(input_nets(netlist, source[0]))
    return cells


def gate_order(netlist, cells):
    """The cells in topological order, inputs first."""
    order = []
    done = set()
    for start in cells:
        stack = [(start, False)]
        while stack:
            instance, expanded = stack.pop()
            if instance in done:
                continue
            if expanded:
                done.add(instance)
                order.append(instance)
                continue
            stack.append((instance, True))
            for net in input_nets(netlist, instance):
                source = netlist.driver.get(net)
                if source is not None and source[0] in cells and source[0] not in done:
                    stack.append((source[0], False))
    return order


def buffered_loads(netlist, net):
    """Loads of a net behind its synthesis buffers: instances and output ports."""
    loads = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in netlist.outputs:
            loads.add(f"port:{net}")
        for instance, _ in netlist.loads.get(net, []):
            if function_of(netlist.cells[instance]) == "BUF":
                stack.extend(output_nets(netlist, instance))
            else:
                loads.add(instance)
    return loads


class Pair:
    """Netlists side by side in one module on shared register, macro and port
    outputs. A side may copy part of a netlist, take the rest from another
    side and tie some nets to constants or to another side's nets."""

    def __init__(self):
        self.leaves = {}
        self.body = []
        self.wires = []
        self.outputs = []
        self.literal = {}

    def leaf(self, key):
        return self.leaves.setdefault(key, f"leaf_{len(self.leaves)}")

    def side(self, netlist, prefix, cells, fixed=None, outside=None, export=None):
        fixed = fixed or {}
        local = {}
        spare = []

        def wire(net, output):
            if net in fixed:
                if not output:
                    return fixed[net]
                spare.append(f"{prefix}_open_{len(spare)}")
                self.wires.append(spare[-1])
                return spare[-1]
            source = netlist.driver.get(net)
            if source is not None and (source[0] == "PORT" or is_sequential(netlist.cells[source[0]])):
                return self.leaf(("PORT", net) if source[0] == "PORT" else source)
            if outside is not None and source is not None and source[0] not in cells:
                return outside[net]
            if net not in local:
                local[net] = f"{prefix}_net_{len(local)}"
                self.wires.append(local[net])
            return local[net]

        for instance in cells:
            connections = ", ".join(f".{p}({wire(n, p.split('[')[0] in OUTPUT_PINS)})"
                                    for p, n in netlist.pins[instance].items())
            self.body.append(f"  {netlist.cells[instance]} {prefix}_cell_{len(self.body)} ({connections});")
        names = {}
        for net, name in local.items():
            if export is None or net in export:
                names[net] = f"{prefix}_out_{len(self.outputs)}"
                self.outputs.append((names[net], name))
        return View(self, netlist, local, names, fixed, outside)

    def write(self, path):
        inputs = list(self.leaves.values())
        with open(path, "w") as out:
            out.write(f"module pair ({', '.join(inputs + [name for name, _ in self.outputs])});\n")
            for name in inputs:
                out.write(f"  input {name};\n")
            for name, _ in self.outputs:
                out.write(f"  output {name};\n")
            for name in self.wires:
                out.write(f"  wire {name};\n")
            out.write("\n".join(self.body) + "\n")
            for name, net in self.outputs:
                out.write(f"  assign {name} = {net};\n")
            out.write("endmodule\n")


class View:
    """Function of every net of one side, once the pair is swept."""

    def __init__(self, pair, netlist, local, names, fixed, outside):
        self.pair = pair
        self.netlist = netlist
        self.local = local
        self.names = names
        self.fixed = fixed
        self.outside = outside
        self.fixed_function = {}

    def __getitem__(self, net):
        """Wire of a net in the pair, for a side that takes it from here."""
        if net in self.local:
            return self.local[net]
        return self.outside[net]

    def function(self, net):
        if net in self.fixed_function:
            return self.fixed_function[net]()
        source = self.netlist.driver.get(net)
        if source is None:
            return None
        if source[0] == "PORT" or is_sequential(self.netlist.cells[source[0]]):
            key = ("PORT", net) if source[0] == "PORT" else source
            return self.pair.literal[self.pair.leaves[key]] if key in self.pair.leaves else key
        if net in self.local:
            return self.pair.literal.get(self.names.get(net))
        if self.outside is not None:
            return self.outside.function(net)
        return None


def aiger_outputs(path):
    lines = open(path, "rb").read().split(b"\n")
    header = lines[0].split()
    if header[0] != b"aig":
        sys.exit(f"ECO_DIFF FAIL: {path} is no AIGER file")
    latches, outputs = int(header[3]), int(header[4])
    return [int(line) for line in lines[1 + latches:1 + latches + outputs]]


def sweep(pair, work, equiv_script):
    """AIG literal of every input and output of the pair after ABC has merged
    the nodes that it proves equal."""
    os.makedirs(work, exist_ok=True)
    pair.write(os.path.join(work, "pair.v"))
    inputs = list(pair.leaves.values())
    outputs = [name for name, _ in pair.outputs]
    environment = dict(os.environ, EQUIV_DIR=work)
    status = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "pair.log"), "-c", equiv_script],
                            env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if status.returncode != 0:
        sys.exit(f"ECO_DIFF FAIL: the AIG was not written, see {work}/pair.log")
    aig = os.path.join(work, "pair.aig")
    swept = os.path.join(work, "swept.aig")
    if os.path.exists(swept):
        os.remove(swept)
    with open(os.path.join(work, "abc.log"), "w") as log:
        status = subprocess.run(["yosys-abc", "-c", f"read_aiger {aig}; strash; dc2; &get -n; &fraig -x; &put; fraig -C 10000; write_aiger {swept}"],
                                stdout=log, stderr=subprocess.STDOUT)
    if status.returncode != 0 or not os.path.exists(swept):
        sys.exit(f"ECO_DIFF FAIL: ABC did not sweep the AIG, see {work}/abc.log")

    # Yosys keeps the port order but leaves constant outputs out of its map,
    # so the names come from the order and the map only confirms them.
    order = {"input": inputs, "output": outputs}
    for line in open(os.path.join(work, "pair.map")):
        kind, index, _, name = line.split()[:4]
        if kind in order and order[kind][int(index)] != name:
            sys.exit(f"ECO_DIFF FAIL: {kind} {index} of the AIG is {name}, not {order[kind][int(index)]}")
    literals = aiger_outputs(swept)
    if len(literals) != len(outputs):
        sys.exit(f"ECO_DIFF FAIL: the AIG has {len(literals)} outputs for {len(outputs)} nets")
    pair.literal = {name: 2 * (index + 1) for index, name in enumerate(inputs)}
    pair.literal.update(zip(outputs, literals))


def same_master(base_master, revised_master):
    # Scan insertion swaps a base flop for the scan flop of its drive.
    return base_master in (revised_master, re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", revised_master))


def bit_index(instance):
    match = re.search(r"(\d+)\\\]_reg$", instance)
    return match.group(1) if match else None


def guessed_registers(base, revised, added, removed):
    """Added and removed registers of one master and one bit index."""
    guesses = {}
    for instance in added:
        for old in removed:
            if old not in guesses.values() and same_master(base.cells[old], revised.cells[instance]) \
                    and bit_index(old) is not None and bit_index(old) == bit_index(instance):
                guesses[instance] = old
                break
    return guesses


def inputs_equal(base, revised, base_view, revised_view, instance, old):
    inputs = {p: n for p, n in revised.pins[instance].items() if p.split("[")[0] not in OUTPUT_PINS}
    return all(p in base.pins[old] and revised_view.function(n) == base_view.function(base.pins[old][p])
               for p, n in inputs.items())


def matching_registers(base, revised, base_view, revised_view, added, removed):
    """Added and removed registers of one master whose inputs have the same
    functions. From the same reset they hold the same value every cycle."""
    renamed = {}
    for instance in added:
        inputs = {p: n for p, n in revised.pins[instance].items() if p.split("[")[0] not in OUTPUT_PINS}
        for old in removed:
            old_inputs = {p: n for p, n in base.pins[old].items() if p.split("[")[0] not in OUTPUT_PINS}
            if old in renamed.values() or not same_master(base.cells[old], revised.cells[instance]) \
                    or not inputs.keys() <= old_inputs.keys():
                continue
            if all(revised_view.function(n) == base_view.function(old_inputs[p]) for p, n in inputs.items()):
                renamed[instance] = old
                break
    return renamed


def force_added(revised, added):
    """Outputs of the added registers at their reset value, which is zero for
    every register that an ECO adds here."""
    forced = {}
    for instance in added:
        for pin, net in revised.pins[instance].items():
            if pin == "QN":
                forced[net] = 1
            elif pin == "Q":
                forced[net] = 0
    return forced


def endpoint_status(base, revised, base_points, revised_points, base_view, revised_view, base_labels, revised_labels):
    """Whether each revised endpoint already has its new function in the base."""
    same = {}
    for point, net in revised_points.items():
        if point not in base_points or base.cells.get(point[0]) != revised.cells.get(point[0]):
            same[point] = False
            continue
        old_net = base_points[point]
        same[point] = (base_labels.get(old_net) == revised_labels.get(net)
                       or base_view.function(old_net) == revised_view.function(net))
    return same


def choose_points(revised, forced, forced_view, revised_view, base_roots, register_roots, base_functions, excluded,
                  through):
    """Walk the fanout of the forced nets inputs first, and take the first net
    on every path whose function with the forcing is that of a base net. That
    base net is the patch point, and the revised net gives its new value.
    The walk goes on past the revised nets in through, whose points did not
    make every endpoint after them right. Returns the points of each revised
    net and the points that take the inverse of it."""
    cells = fanout_cells(revised, forced)
    carries = {}
    chosen = {}
    inverted = set()
    target = {}
    for instance in gate_order(revised, cells):
        incoming = any(net in forced or carries.get(net, False) for net in input_nets(revised, instance))
        for net in output_nets(revised, instance):
            new = revised_view.function(net)
            old = forced_view.function(net)
            depends = incoming and new != old and new is not None
            points = []
            covered = False
            if depends and new not in base_functions and old not in (0, 1, None):
                # A register output in either phase is taken before any gate,
                # because all of its loads then follow from one point.
                register = None
                if isinstance(old, int):
                    for value, flip in ((old, 0), (old ^ 1, 1)):
                        if register_roots.get(value) not in (None, *excluded):
                            register = (register_roots[value], flip)
                            break
                if register is not None:
                    point, flip = register
                    if point in target:
                        covered = target[point] == new ^ flip
                    else:
                        points = [point]
                        target[point] = new ^ flip
                        if flip:
                            inverted.add(point)
                else:
                    # Base nets of the inverse function are taken as well, since
                    # the two syntheses often choose opposite phases.
                    candidates = [(b, 0) for b in base_roots.get(old, [])]
                    if isinstance(old, int):
                        candidates += [(b, 1) for b in base_roots.get(old ^ 1, [])]
                    candidates = [(b, flip) for b, flip in candidates if b not in excluded]
                    fresh = [(b, flip) for b, flip in candidates if b not in target]
                    points = [b for b, _ in fresh]
                    covered = bool(candidates) and not points and all(target[b] == new ^ flip for b, flip in candidates)
                    for point, flip in fresh:
                        target[point] = new ^ flip
                        if flip:
                            inverted.add(point)
            if points:
                chosen[net] = points
            carries[net] = depends and (net in through or (not points and not covered))
    return chosen, inverted


def copy_cost(revised, net, revised_view, base_functions, counted):
    """Cells that a cone copy of the net would add."""
    cost = 0
    stack = [net]
    while stack:
        net = stack.pop()
        source = revised.driver.get(net)
        if net in counted or source is None or not is_gate(revised, source[0]):
            continue
        counted.add(net)
        function = revised_view.function(net)
        if function in base_functions or function in (0, 1):
            continue
        cost += 1
        if isinstance(function, int) and function ^ 1 in base_functions:
            continue
        stack.extend(input_nets(revised, source[0]))
    return cost


def gate_signals(revised, net, forced, forced_view, revised_view, base_functions, limit=24):
    """Nets in the fanin of a point's new value that carry the change, the
    cheapest to copy first."""
    signals = []
    seen = {net}
    source = revised.driver[net]
    stack = list(input_nets(revised, source[0]))
    while stack and len(seen) < 400:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in forced and not is_gate(revised, revised.driver[net][0]):
            signals.append((0, net))
            continue
        if net in forced:
            signals.append((copy_cost(revised, net, revised_view, base_functions, set()), net))
            continue
        source = revised.driver.get(net)
        if source is None or not is_gate(revised, source[0]):
            continue
        if revised_view.function(net) == forced_view.function(net):
            continue
        signals.append((copy_cost(revised, net, revised_view, base_functions, set()), net))
        stack.extend(input_nets(revised, source[0]))
    return sorted(signals)[:limit]


# A form is (outer gate, inner gate, inner inverted, signal inverted, other
# inverted). The inner gate joins the new signal with a base net, or is the
# signal alone.
FORMS = [(outer, "none", False, signal_inverted, False)
         for outer in ("and", "or") for signal_inverted in (False, True)]
FORMS += [(outer, "and", inner_inverted, signal_inverted, other_inverted)
          for outer in ("and", "or") for inner_inverted in (False, True)
          for signal_inverted in (False, True) for other_inverted in (False, True)]


def form_expression(form, old, signal, other):
    outer, inner, inner_inverted, signal_inverted, other_inverted = form
    value = f"~{signal}" if signal_inverted else signal
    if inner == "and":
        value = f"({value} & {'~' if other_inverted else ''}{other})"
    if inner_inverted:
        value = f"~{value}"
    return f"{old} {'&' if outer == 'and' else '|'} {value}"


def form_cost(form):
    return 1 + (form[1] == "and") + sum(form[2:])


def near_nets(netlist, net, excluded, limit=48):
    """Nets of the fanin of a base net, nearest first."""
    found = []
    seen = {net}
    queue = [net]
    while queue and len(found) < limit:
        source = netlist.driver.get(queue.pop(0))
        if source is None or not is_gate(netlist, source[0]):
            continue
        for input_net in input_nets(netlist, source[0]):
            # Synthesis buffers are gone from the database, so a buffered net
            # stands for the net before its buffers.
            while netlist.driver.get(input_net, ("PORT",))[0] != "PORT" \
                    and function_of(netlist.cells[netlist.driver[input_net][0]]) == "BUF":
                input_net = input_nets(netlist, netlist.driver[input_net][0])[0]
            if input_net in seen or input_net in excluded or netlist.driver.get(input_net) is None:
                continue
            seen.add(input_net)
            found.append(input_net)
            queue.append(input_net)
    return found[:limit]


def check_points(base, revised, chosen, inverted, gates, base_points, revised_points, same, work, equiv_script):
    """Prove every endpoint of the base with the patch points re-driven against
    the revised netlist. Returns the endpoints that still differ."""
    points = {b: r for r, bs in chosen.items() for b in bs}
    patched_cells = fanout_cells(base, points)
    patched_nets = {n for i in patched_cells for n in output_nets(base, i)} | set(points)
    compared = {p for p in revised_points
                if p in base_points and same.get(p) is not None and base_points[p] in patched_nets}

    pair = Pair()
    base_keep = fanin_cells(base, [base_points[p] for p in compared]
                            + [n for i in patched_cells for n in input_nets(base, i)])
    signal_nets = [signal for r in points.values() for _, signal in gates.get(r, [])[:3]]
    revised_keep = fanin_cells(revised, [revised_points[p] for p in compared] + list(points.values()) + signal_nets)
    base_keep |= fanin_cells(base, list(points))
    base_view = pair.side(base, "base", base_keep, export=set())
    revised_view = pair.side(revised, "revised", revised_keep,
                             export={revised_points[p] for p in compared} | set(points.values()))
    fixed = {b: ('~' if b in inverted else '') + revised_view[r] for b, r in points.items()}
    patched_view = pair.side(base, "patched", patched_cells, fixed=fixed, outside=base_view,
                             export={base_points[p] for p in compared})
    for b, r in points.items():
        patched_view.fixed_function[b] = lambda b=b, r=r: revised_view.function(r) ^ (b in inverted)

    def base_wire(net):
        source = base.driver[net]
        return base_view[net] if is_gate(base, source[0]) else pair.leaf(source)

    # GATED POINTS
    # Where the new value is the old one gated by a small new signal, and
    # perhaps by one more base net of the old value's own fanin, a few gates
    # on the old net are enough. Each form is tried on the cheapest signals.
    forms = []
    inner = {n for i in patched_cells for n in output_nets(base, i)}
    for b, r in points.items():
        if b in inner:
            continue
        others = [None] + near_nets(base, b, inner)
        for cost, signal in gates.get(r, [])[:3]:
            new_wire = revised_view[signal] if signal in revised_view.local else pair.leaf(revised.driver[signal])
            for other in others:
                other_wire = None
                if other is not None:
                    other_wire = base_wire(other)
                for form in FORMS:
                    if (form[1] == "and") != (other is not None):
                        continue
                    name = f"form_out_{len(pair.outputs)}"
                    pair.outputs.append((name, name + "_value"))
                    pair.wires.append(name + "_value")
                    pair.body.append(f"  assign {name}_value = {form_expression(form, base_wire(b), new_wire, other_wire)};")
                    forms.append((b, r, cost + form_cost(form), signal, form, other, name))

    sweep(pair, work, equiv_script)
    wrong = set()
    for point in compared:
        if patched_view.function(base_points[point]) != revised_view.function(revised_points[point]):
            wrong.add(point)
    gated = {}
    for b, r, cost, signal, form, other, name in forms:
        if pair.literal[name] == revised_view.function(r) ^ (b in inverted) and (b not in gated or cost < gated[b][0]):
            gated[b] = (cost, signal, form, other)
    return compared, wrong, patched_nets, gated


def absorbed_points(base, revised, stated, unexplained, base_points, revised_points, work, equiv_script):
    """Points of stated signals whose loads synthesis folded into other gates.
    For every base net near a signal's registers in the cone of the endpoints
    that forcing did not explain, the old value gated by the signal is built
    in one AIG. A revised net equal to one of them gives that base net as a
    point, with the signal as its gate. Returns the points of each revised
    net and the signal for each."""
    base_cone = fanin_cells(base, [base_points[p] for p in unexplained])
    revised_cone = fanin_cells(revised, [revised_points[p] for p in unexplained])
    pair = Pair()
    base_view = pair.side(base, "base", base_cone)
    revised_view = pair.side(revised, "revised", revised_cone | fanin_cells(revised, list(stated)))

    def wire(view, netlist, net):
        source = netlist.driver[net]
        return view[net] if is_gate(netlist, source[0]) else pair.leaf(source)

    gated = {}
    candidates = {}
    for signal, value in stated.items():
        support = {n for i in fanin_cells(revised, [signal]) for n in input_nets(revised, i)
                   if revised.driver.get(n) is not None and not is_gate(revised, revised.driver[n][0])}
        keys = [revised.driver[n] for n in support]
        base_support = [base.pins[i][p] if i != "PORT" else p for i, p in keys if i == "PORT" or i in base.cells]
        candidates[signal] = fanout_cells(revised, list(support)) & revised_cone
        reached = {n for i in candidates[signal] for n in output_nets(revised, i)}
        cone = fanin_cells(base, [base_points[p] for p in unexplained if revised_points[p] in reached])
        near_cells = (fanout_cells(base, base_support) & cone) or cone
        near = [n for i in near_cells for n in output_nets(base, i) if function_of(base.cells[i]) != "BUF"]
        if len(near) > 20000:
            print(f"ECO_DIFF: signal {signal} reaches {len(near)} base nets, too many to try")
            continue
        print(f"ECO_DIFF: signal {signal}, {len(near)} base nets tried")
        inverse = "~" if value else ""
        for net in near:
            for outer in ("&", "|"):
                sense = "~" if (outer == "&") != bool(value) else ""
                name = f"gated_out_{len(pair.outputs)}"
                pair.wires.append(name + "_value")
                pair.outputs.append((name, name + "_value"))
                pair.body.append(f"  assign {name}_value = {wire(base_view, base, net)} {outer} "
                                 f"{sense}{wire(revised_view, revised, signal)};")
                gated[name] = (net, signal, ("and" if outer == "&" else "or", "none", False, bool(sense), False))
    if not gated:
        return {}, {}
    sweep(pair, work, equiv_script)
    by_literal = {}
    for name, entry in gated.items():
        by_literal.setdefault(pair.literal[name], entry)
    base_functions = {base_view.function(n) for i in base_cone for n in output_nets(base, i)}

    # The nearest revised net to the registers on each path is taken.
    chosen = {}
    signals = {}
    below = set()
    for signal, cells in candidates.items():
        for instance in gate_order(revised, cells):
            if any(n in below for n in input_nets(revised, instance)):
                below.update(output_nets(revised, instance))
                continue
            for net in output_nets(revised, instance):
                function = revised_view.function(net)
                if function in base_functions or function not in by_literal:
                    continue
                old, gate, form = by_literal[function]
                if gate != signal:
                    continue
                chosen[net] = [old]
                signals[net] = signal
                below.add(net)
    return chosen, signals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("revised")
    parser.add_argument("patch")
    parser.add_argument("--work", required=True, help="folder for the equivalence runs")
    parser.add_argument("--equiv-script", required=True)
    parser.add_argument("--registers", default="", help="registers that the ECO states, space separated")
    parser.add_argument("--signals", default="",
                        help="nets of the revised netlist that the ECO states with their base value, as NAME=VALUE")
    parser.add_argument("--rounds", type=int, default=6, help="rounds of the patch point search")
    args = parser.parse_args()

    base = Netlist(args.base)
    revised = Netlist(args.revised)
    shapes = Shapes()
    base_labels = shapes.label(base)
    revised_labels = shapes.label(revised)
    base_points = base.endpoints()
    revised_points = revised.endpoints()
    added = sorted(i for i, c in revised.cells.items() if is_sequential(c) and i not in base.cells)
    removed = sorted(i for i, c in base.cells.items() if is_sequential(c) and i not in revised.cells)

    # STATED SIGNALS
    # An ECO may name nets of its new logic that the RTL keeps, each with
    # the value that gives the base back (a drop that the base never does).
    # They are forced with the added registers, and no signal is searched.
    stated = {}
    for item in args.signals.split():
        pattern, _, value = item.rpartition("=")
        if value not in ("0", "1") or not pattern:
            sys.exit(f"ECO_DIFF FAIL: stated signal {item} is not NAME=0 or NAME=1")
        expression = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        nets = [n for n in revised.driver if expression.match(n.replace("\\", ""))
                and is_gate(revised, revised.driver[n][0])]
        if not nets:
            sys.exit(f"ECO_DIFF FAIL: stated signal {pattern} is no gate net of the revised netlist")
        for net in nets:
            stated[net] = int(value)
            print(f"ECO_DIFF: signal {net} stated at {value}")

    def forcing(added):
        return {**force_added(revised, added), **stated}

    # NET FUNCTIONS
    # Yosys maps the whole design with ABC, so a small change moves the
    # mapping of most cones without changing their function. Both netlists
    # therefore go into one AIG on shared register, macro and port outputs,
    # and ABC merges the nodes that it proves equal. A third side is the
    # revised netlist with the added registers at reset, which is where the
    # patch points are found.
    forced = forcing(added)
    base_cells = {i for i in base.cells if is_gate(base, i)}
    revised_cells = {i for i in revised.cells if is_gate(revised, i)}

    def functions(forced, work, cofactors=()):
        pair = Pair()
        base_view = pair.side(base, "base", base_cells)
        revised_view = pair.side(revised, "revised", revised_cells)
        forced_view = pair.side(revised, "forced", fanout_cells(revised, forced),
                                fixed={net: f"1'b{value}" for net, value in forced.items()}, outside=revised_view)
        for net, value in forced.items():
            forced_view.fixed_function[net] = lambda value=value: value
        def revised_wire(net):
            source = revised.driver.get(net)
            if source is not None and (source[0] == "PORT" or is_sequential(revised.cells[source[0]])):
                return pair.leaf(("PORT", net) if source[0] == "PORT" else source)
            return revised_view[net]

        names = {}
        for net, signal, value in cofactors:
            instance = revised.driver[net][0]
            output = f"cofactor_{len(names)}"
            pair.wires.append(output)
            connections = []
            for pin, pin_net in revised.pins[instance].items():
                if pin_net == net:
                    connections.append(f".{pin}({output})")
                elif pin.split("[")[0] not in OUTPUT_PINS:
                    connections.append(f".{pin}(1'b{value})" if pin_net == signal else f".{pin}({revised_wire(pin_net)})")
            pair.body.append(f"  {revised.cells[instance]} cofactor_cell_{len(pair.body)} ({', '.join(connections)});")
            names[(net, signal, value)] = f"{output}_out"
            pair.outputs.append((f"{output}_out", output))
        sweep(pair, os.path.join(args.work, work), args.equiv_script)
        cofactor_functions = {key: pair.literal[name] for key, name in names.items()}
        return pair, base_view, revised_view, forced_view, cofactor_functions

    pair, base_view, revised_view, forced_view, _ = functions(forced, "functions")

    # RENAMED REGISTERS
    # Synthesis may keep a register under another name in the revised
    # netlist, when the register that it was merged with has changed. An
    # added and a removed register of one master whose inputs have the same
    # functions are one register, and the revised one takes the base name.
    renames = {}
    for attempt in range(3):
        renamed = matching_registers(base, revised, base_view, revised_view, added, removed)
        if not renamed:
            break
        for instance, old in renamed.items():
            print(f"ECO_DIFF: register {instance} is the base register {old}")
            revised.rename(instance, old)
            renames[old] = instance
        added = sorted(i for i, c in revised.cells.items() if is_sequential(c) and i not in base.cells)
        removed = sorted(i for i, c in base.cells.items() if is_sequential(c) and i not in revised.cells)
        revised_labels = shapes.label(revised)
        revised_points = revised.endpoints()
        forced = forcing(added)
        pair, base_view, revised_view, forced_view, _ = functions(forced, f"functions_{attempt + 1}")

    # A register that feeds itself cannot match on its inputs alone. An added
    # and a removed register of one master and one bit index are taken as
    # one register, and they stay so only where their inputs then prove equal
    # with the added registers at reset. Such a register may also have
    # changed, through the added registers (a lane held by a won fill).
    guesses = guessed_registers(base, revised, added, removed)
    if guesses:
        for instance, old in guesses.items():
            revised.rename(instance, old)
        pair, base_view, revised_view, forced_view, _ = functions(forcing([
            i for i, c in revised.cells.items() if is_sequential(c) and i not in base.cells]), "functions_guessed")
        for instance, old in guesses.items():
            if inputs_equal(base, revised, base_view, forced_view, old, old):
                print(f"ECO_DIFF: register {instance} is the base register {old}, proved with that assumed")
                renames[old] = instance
            else:
                revised.rename(old, instance)
                guesses[instance] = None
        added = sorted(i for i, c in revised.cells.items() if is_sequential(c) and i not in base.cells)
        removed = sorted(i for i, c in base.cells.items() if is_sequential(c) and i not in revised.cells)
        revised_labels = shapes.label(revised)
        revised_points = revised.endpoints()
        forced = forcing(added)
        if None in guesses.values():
            pair, base_view, revised_view, forced_view, _ = functions(forced, "functions_kept")

    # NEW SIGNALS OF THE LOGIC
    # Where the added registers at reset do not give the base back, the
    # change also enters through new logic. A revised net of no base function
    # is taken as such a signal when one of its loads, with the signal tied
    # to a constant, has the function of a base net. The signal is then
    # forced to that constant as well.
    base_functions = {base_view.function(net) for net in base.driver}
    unexplained = [p for p, net in revised_points.items() if p in base_points and p[0] not in added
                   and forced_view.function(net) != base_view.function(base_points[p])
                   and base_labels.get(base_points[p]) != revised_labels.get(net)]
    if stated:
        print(f"ECO_DIFF: {len(unexplained)} endpoints not explained by the added registers and stated signals")
        for point in sorted(unexplained)[:20]:
            print(f"ECO_DIFF: not explained {point[0]}/{point[1]}")
    elif unexplained:
        def unmatched(net):
            function = revised_view.function(net)
            return (net in revised.driver and is_gate(revised, revised.driver[net][0])
                    and function not in base_functions and function not in (0, 1)
                    and revised_view.function(net) == forced_view.function(net))
        cone = fanin_cells(revised, [revised_points[p] for p in unexplained])
        cofactors = []
        for instance in cone:
            for net in output_nets(revised, instance):
                if not unmatched(net):
                    continue
                for signal in set(input_nets(revised, instance)):
                    if unmatched(signal):
                        cofactors += [(net, signal, 0), (net, signal, 1)]
        print(f"ECO_DIFF: {len(unexplained)} endpoints not explained by the added registers, "
              f"{len(cofactors)} cofactors tried")
        _, cofactor_base, _, _, cofactor_functions = functions(forced, "cofactors", cofactors)
        roots = set()
        for net, (instance, _) in base.driver.items():
            if instance != "PORT" and is_gate(base, instance) and function_of(base.cells[instance]) != "BUF":
                roots.add(cofactor_base.function(net))
        votes = {}
        for (net, signal, value), function in cofactor_functions.items():
            if function in roots and function not in (0, 1):
                votes[(signal, value)] = votes.get((signal, value), 0) + 1
        signals = {}
        for (signal, value), count in sorted(votes.items(), key=lambda item: -item[1]):
            signals.setdefault(signal, value)
        for signal, value in sorted(signals.items()):
            print(f"ECO_DIFF: signal {signal} forced to {value}")
        if signals:
            registers_only = dict(forced)
            forced.update(signals)
            pair, base_view, revised_view, forced_view, _ = functions(forced, "functions_forced")

            # A signal of logic that was only mapped anew spoils endpoints that
            # the added registers alone gave back. Every signal in the fanin
            # of such an endpoint is dropped.
            spoiled = [p for p, net in revised_points.items() if p in base_points and p[0] not in added
                       and p not in unexplained
                       and forced_view.function(net) != base_view.function(base_points[p])
                       and base_labels.get(base_points[p]) != revised_labels.get(net)]
            cone_nets = {n for i in fanin_cells(revised, [revised_points[p] for p in spoiled])
                         for n in output_nets(revised, i)}
            dropped = [signal for signal in signals if signal in cone_nets]
            print(f"ECO_DIFF: {len(spoiled)} endpoints spoiled by the signals, {len(dropped)} signals dropped")
            if dropped:
                forced = registers_only
                forced.update({signal: value for signal, value in signals.items() if signal not in dropped})
                pair, base_view, revised_view, forced_view, _ = functions(forced, "functions_kept_signals")
    leaves = pair.leaves

    # CHANGED ENDPOINTS
    # An endpoint whose cone has the same shape, or whose net has the same
    # function, is unchanged. A merge that ABC could not prove makes the patch
    # larger, never wrong.
    same = endpoint_status(base, revised, base_points, revised_points, base_view, revised_view,
                           base_labels, revised_labels)
    changed = sorted(p for p, equal in same.items() if not equal)
    changed_registers = sorted({i for i, _ in changed if i != "PORT"} - set(added))

    if args.registers:
        stated = set(args.registers.split())
        found = set(changed_registers) | set(added)
        if stated != found:
            print("ECO_DIFF FAIL: the ECO states", " ".join(sorted(stated - found)) or "-",
                  "beyond the comparison, which also finds", " ".join(sorted(found - stated)) or "-")
            sys.exit(1)

    # PATCH POINTS
    # A base net can take new logic where its function equals a revised net
    # with the added registers at reset. Its loads then compute the new
    # function downstream without copies. A point whose re-drive breaks an
    # endpoint that was right is dropped, and the search runs again without it.
    base_functions = {base_view.function(net) for net in base.driver}
    base_roots = {}
    register_roots = {}
    for net, (instance, _) in base.driver.items():
        if instance != "PORT" and base.cells[instance].startswith(("DFF", "SDF")):
            register_roots.setdefault(base_view.function(net), net)
        if instance == "PORT" or not is_gate(base, instance):
            continue
        if function_of(base.cells[instance]) in ("BUF", "TIEHI", "TIELO"):
            continue
        base_roots.setdefault(base_view.function(net), []).append(net)
    absorbed, absorbed_signals = {}, {}
    if stated and unexplained:
        absorbed, absorbed_signals = absorbed_points(base, revised, stated, unexplained, base_points, revised_points,
                                                     os.path.join(args.work, "absorbed"), args.equiv_script)
        print(f"ECO_DIFF: {len(absorbed)} points of stated signals found by function")
    excluded = set()
    through = set()
    chosen = {}
    inverted = set()
    gated = {}
    wrong = set(changed)
    patched_nets = set()
    for round_number in range(1, args.rounds + 1):
        chosen, inverted = choose_points(revised, forced, forced_view, revised_view, base_roots, register_roots,
                                         base_functions, excluded, through)

        taken = {b for bs in chosen.values() for b in bs}
        for net, points in absorbed.items():
            if net not in chosen and not (set(points) & (taken | excluded)):
                chosen[net] = points

        # A point after another one in the base takes its new value from it,
        # unless the walk has gone past a point to reach it.
        after = {n for i in fanout_cells(base, [b for bs in chosen.values() for b in bs]) for n in output_nets(base, i)}
        beyond = {n for i in fanout_cells(revised, through) for n in output_nets(revised, i)}
        chosen = {r: [b for b in bs if b not in after or r in beyond] for r, bs in chosen.items()}
        chosen = {r: bs for r, bs in chosen.items() if bs}
        if not chosen:
            break
        gates = {r: gate_signals(revised, r, forced, forced_view, revised_view, base_functions) for r in chosen}
        for net, signal in absorbed_signals.items():
            if net in chosen:
                gates[net] = [(0, signal)] + gates[net]
        compared, wrong, patched_nets, gated = check_points(
            base, revised, chosen, inverted, gates, base_points, revised_points, same,
            os.path.join(args.work, f"round_{round_number}"), args.equiv_script)
        broken = {p for p in wrong if same[p]}
        fixed_count = sum(1 for p in compared if not same[p] and p not in wrong)
        print(f"ECO_DIFF: round {round_number}, {sum(len(bs) for bs in chosen.values())} patch points "
              f"for {len(chosen)} revised nets, {fixed_count} changed endpoints fixed, "
              f"{len(wrong) - len(broken)} not fixed, {len(broken)} broken")
        # The walk goes on past the points before endpoints that they left
        # wrong, where the base folded the point's net into its loads.
        missed = [revised_points[p] for p in wrong - broken if p in revised_points]
        missed_nets = {n for i in fanin_cells(revised, missed) for n in output_nets(revised, i)}
        passed = (set(chosen) & missed_nets) - through
        through |= passed
        if not broken and not passed:
            break
        points = {b for bs in chosen.values() for b in bs}
        for point in broken:
            cone = fanin_cells(base, [base_points[point]])
            nets = {n for i in cone for n in output_nets(base, i) + input_nets(base, i)} | {base_points[point]}
            excluded |= nets & points
    if not chosen:
        wrong = set()
        patched_nets = set()
        gated = {}
    point_of = {b: r for r, bs in chosen.items() for b in bs}

    # Every endpoint that the points do not make right gets its cone copied.
    copied = []
    for point in sorted(revised_points):
        same_master = base.cells.get(point[0]) == revised.cells.get(point[0])
        if point in base_points and same_master and base_points[point] in patched_nets:
            if point in wrong:
                copied.append(point)
        elif not same[point]:
            copied.append(point)

    # REUSABLE NETS
    # A base net of the same shape, and then one of the same function, is
    # taken as it is in the database, once the database shows its synthesized
    # driver on it. Nets behind the patch points carry new functions, so
    # none of them is taken.
    # A removed register leaves the nets after it without a driver.
    orphaned = {n for i in fanout_cells(base, [n for r in removed for n in output_nets(base, r)])
                for n in output_nets(base, i)}
    base_nets = {}
    for net, label in base_labels.items():
        source = base.driver.get(net)
        if net in patched_nets or net in orphaned or source is None or source[0] == "PORT" or is_sequential(base.cells[source[0]]):
            continue
        base_nets.setdefault(("shape", label), []).append((net, source[0], source[1]))
        base_nets.setdefault(("function", base_view.function(net)), []).append((net, source[0], source[1]))
    leaf_sources = {}
    for key, name in leaves.items():
        leaf_sources.setdefault(pair.literal[name], key)

    # CONES
    lines = []
    cone_cells = set()
    emitted_nets = set()

    def emit_net(net):
        if net in emitted_nets:
            return
        emitted_nets.add(net)
        source = revised.driver.get(net)
        if source is None:
            sys.exit(f"ECO_DIFF FAIL: {net} has no driver in the revised netlist")
        instance, pin = source
        if instance == "PORT":
            lines.append(f"net {{{net}}} port {{{net}}}")
            return
        cell = revised.cells[instance]
        if is_sequential(cell):
            lines.append(f"net {{{net}}} register {{{instance}}} {pin}")
            return
        if cell.startswith("TIE"):
            lines.append(f"net {{{net}}} tie {pin}")
            return
        function = revised_view.function(net)
        if function in (0, 1):
            lines.append(f"net {{{net}}} tie {'H' if function else 'L'}")
            return
        if function in leaf_sources:
            leaf = leaf_sources[function]
            if leaf[0] == "PORT":
                lines.append(f"net {{{net}}} port {{{leaf[1]}}}")
            else:
                lines.append(f"net {{{net}}} register {{{leaf[0]}}} {leaf[1]}")
            return
        # A point already carries a new function, so a cone takes the point's
        # new net, unless that point's own value is being built.
        point = point_values.get(function)
        if point is not None and point not in building and (point_of[point] != net or point in gated):
            emit_point(point)
            lines.append(f"net {{{net}}} point {{{point}}}")
            return
        candidates = base_nets.get(("shape", revised_labels[net]), [])[:4]
        candidates += base_nets.get(("function", function), [])[:4]
        for old_net, old_driver, old_pin in candidates:
            lines.append(f"net {{{net}}} reuse {{{old_net}}} {{{old_driver}}} {old_pin}")

        # The two syntheses often choose the opposite phase for one function,
        # so a net that is the inverse of a base net takes an inverter on it.
        inverse = base_nets.get(("function", function ^ 1), [])[:4] if isinstance(function, int) else []
        leaf = leaf_sources.get(function ^ 1) if isinstance(function, int) else None
        if not candidates and (inverse or leaf):
            for old_net, old_driver, old_pin in inverse:
                lines.append(f"net {{{net}~}} reuse {{{old_net}}} {{{old_driver}}} {old_pin}")
            if leaf and leaf[0] == "PORT":
                lines.append(f"net {{{net}~}} port {{{leaf[1]}}}")
            elif leaf:
                lines.append(f"net {{{net}~}} register {{{leaf[0]}}} {leaf[1]}")
            lines.append(f"cell {{{net}~}} INVx1_ASAP7_75t_L Y {{{net}}} A {{{net}~}}")
            cone_cells.add(f"{net}~")
            return
        for input_net in input_nets(revised, instance):
            emit_net(input_net)
        connections = " ".join(f"{p} {{{n}}}" for p, n in revised.pins[instance].items()
                               if p.split("[")[0] not in OUTPUT_PINS)
        lines.append(f"cell {{{instance}}} {cell} {pin} {{{net}}} {connections}")
        cone_cells.add(instance)

    point_values = {}
    for old_net, new_net in sorted(point_of.items()):
        function = revised_view.function(new_net)
        if isinstance(function, int):
            point_values.setdefault(function ^ (old_net in inverted), old_net)
    building = set()
    emitted_points = set()

    sys.setrecursionlimit(100000)
    for instance in added:
        cell = revised.cells[instance]
        outputs = " ".join(f"{p} {{{n}}}" for p, n in revised.pins[instance].items() if p in OUTPUT_PINS)
        lines.append(f"register {{{instance}}} {cell} {outputs}")

    # A gated point keeps its old driver and puts one gate between it and its
    # loads. Any other point is driven by a copy of its new value, through an
    # inverter where the point is a register output of the other phase.
    # A point that another one's value needs comes first in the file.
    def emit_point(old_net):
        if old_net in emitted_points or old_net in building:
            return
        building.add(old_net)
        new_net = point_of[old_net]
        form = "invert" if old_net in inverted else "copy"
        other = ""
        if old_net in gated:
            _, new_net, form, other_net = gated[old_net]
            form = "{" + " ".join(str(int(f)) if isinstance(f, bool) else f for f in form) + "}"
            if other_net is not None:
                other = f"{other_net}@base"
                source = base.driver[other_net]
                if is_gate(base, source[0]):
                    lines.append(f"net {{{other}}} reuse {{{other_net}}} {{{source[0]}}} {source[1]}")
                elif source[0] == "PORT":
                    lines.append(f"net {{{other}}} port {{{other_net}}}")
                else:
                    lines.append(f"net {{{other}}} register {{{source[0]}}} {source[1]}")
        emit_net(new_net)
        driver, pin = base.driver[old_net]
        loads = " ".join(f"{{{load}}}" for load in sorted(buffered_loads(base, old_net)))
        lines.append(f"point {{{new_net}}} {{{old_net}}} {{{driver}}} {pin} {{{loads}}} {form} {{{other}}}")
        building.discard(old_net)
        emitted_points.add(old_net)

    for old_net in sorted(point_of):
        emit_point(old_net)
    point_cells = len(cone_cells)

    # A new clock pin joins the leaf nets of the base registers on the same
    # clock, or the output of a new clock gate.
    def clock_source(net):
        source = revised.driver.get(net, ("", ""))
        if source[0] != "PORT" and source[0] not in base.cells:
            return f"gate {{{source[0]}}} {source[1]}"
        peers = [i for i, p in base.loads.get(net, []) if p in CLOCK_PINS and base.cells[i].startswith("DFF")]
        if not peers:
            sys.exit(f"ECO_DIFF FAIL: no base register is clocked by {net}")
        return "peers {" + " ".join(f"{{{i}}}" for i in peers[:2000]) + "}"

    for point in copied:
        instance, pin = point
        net = revised_points[point]
        if pin not in CLOCK_PINS:
            emit_net(net)
        if instance == "PORT":
            lines.append(f"port {{{pin}}} {{{net}}}")
        elif pin in CLOCK_PINS:
            lines.append(f"clock {{{instance}}} {pin} {clock_source(net)}")
        else:
            lines.append(f"endpoint {{{instance}}} {pin} {{{net}}}")
    for instance in removed:
        lines.append(f"remove {{{instance}}}")
    for old, instance in sorted(renames.items()):
        lines.append(f"rename {{{old}}} {{{instance}}}")

    # The changed registers head the file, so the log shows them first.
    with open(args.patch, "w") as patch:
        for instance in changed_registers:
            patch.write(f"# changed {instance}\n")
        for instance in added:
            patch.write(f"# added {instance}\n")
        for instance in removed:
            patch.write(f"# removed {instance}\n")
        patch.write("\n".join(lines) + "\n")

    print(f"ECO_DIFF: {len(changed)} endpoints changed on {len(changed_registers)} existing registers, "
          f"{len(added)} registers added, {len(removed)} removed, {len(cone_cells)} cells in the new cones")
    print(f"ECO_DIFF: {len(point_of)} patch points take {point_cells} new cells, "
          f"{len(copied)} endpoints take copied cones")
    for old_net, new_net in sorted(point_of.items()):
        form = "inverted copy" if old_net in inverted else "copy"
        if old_net in gated:
            _, signal, shape, other = gated[old_net]
            form = form_expression(shape, old_net, signal, other)
        print(f"ECO_DIFF: point {old_net} takes {new_net} ({form})")
    for instance in changed_registers + added:
        print(f"ECO_DIFF: register {instance}")
    for old, instance in sorted(renames.items()):
        print(f"ECO_DIFF: register {old} takes the name {instance}")


if __name__ == "__main__":
    main()
