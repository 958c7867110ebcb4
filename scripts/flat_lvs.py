#!/usr/bin/env python3
# Flat LVS with black-box cells

import argparse
import os
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    db = None

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/asap7"
LAYER_TECH = PLATFORM / "KLayout/asap7.lyt"
DEFAULT_LEFS = [PLATFORM / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + \
    [PLATFORM / f"lef/fakeregfile_{size}.lef" for size in ("64x64", "128x64")]
METALS = [f"M{level}" for level in range(1, 10)]
VIAS = [f"V{level}" for level in range(1, 9)]
# Front-end layers: fin, gate, active, LIG, LISD, V0
DEVICE_LAYERS = {2, 7, 11, 16, 17, 18}
SUPPLY_USES = {"POWER", "GROUND"}
PORT = "<port>"
EXAMPLES = 5
START = time.time()


class CannotRun(Exception):
    pass


def progress(message):
    print(f"[{time.time() - START:7.1f} s] {message}", flush=True)


# Layer numbers from the kit's LEF/DEF layer map
def read_layer_map(path):
    if not path.exists():
        raise CannotRun(f"missing layer map {path}")
    found = dict((name, (int(layer), int(datatype)))
                 for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", path.read_text()))
    missing = [name for name in METALS + VIAS + [f"{metal}.{kind}" for metal in METALS for kind in ("PIN", "LABEL")]
               if name not in found]
    if missing:
        raise CannotRun(f"layer map {path} has no {', '.join(missing)}")
    return found


# LEF macros: pin shapes and their use
class Macro:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.uses = {}
        self.origin = (0.0, 0.0)


def read_lefs(paths):
    macros = {}
    for path in paths:
        if not Path(path).exists():
            raise CannotRun(f"missing LEF {path}")
        macro = pin = layer = None
        in_port = in_obs = False
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro = Macro(words[1])
                macros[macro.name] = macro
            elif macro is None:
                continue
            elif keyword == "ORIGIN" and pin is None:
                macro.origin = (float(words[1]), float(words[2]))
            elif keyword == "FOREIGN" and len(words) >= 4 and (float(words[2]), float(words[3])) != (0.0, 0.0):
                raise CannotRun(f"{path} line {number}: FOREIGN offset of {macro.name} is not handled")
            elif keyword == "PIN":
                pin = words[1]
                macro.pins[pin] = []
                macro.uses[pin] = "SIGNAL"
            elif keyword == "USE" and pin is not None:
                macro.uses[pin] = words[1]
            elif keyword == "PORT":
                in_port = True
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "LAYER" and (in_port or in_obs):
                layer = words[1]
            elif keyword in ("RECT", "POLYGON") and in_port:
                values = [float(word) for word in words[1:] if word != "MASK"]
                if keyword == "RECT":
                    x1, y1, x2, y2 = values[-4:]
                    points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
                else:
                    points = list(zip(values[0::2], values[1::2]))
                macro.pins[pin].append((layer, points))
            elif keyword == "END":
                if len(words) == 1:
                    in_port = in_obs = False
                elif pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == macro.name:
                    if macro.origin != (0.0, 0.0):
                        raise CannotRun(f"{path}: ORIGIN of {macro.name} is not handled")
                    macro = None
    return macros


# Structural Verilog
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


def tokenize(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", Path(path).read_text(), flags=re.S)
    tokens = []
    for escaped, name, constant, number, symbol in TOKEN.findall(text):
        if escaped:
            tokens.append(("id", escaped))
        elif name:
            tokens.append(("id", name))
        elif constant:
            tokens.append(("const", constant))
        elif number:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            raise CannotRun(f"{self.path}: cannot parse near token {self.position} "
                            f"({' '.join(item[1] for item in self.tokens[self.position - 5:self.position + 5])})")
        self.position += 1
        return token

    def expression(self, module):
        kind, value = self.take()
        if kind == "sym" and value == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "const":
            raise CannotRun(f"{self.path}: constant {value} in module {module.name} is not handled")
        if kind != "id":
            raise CannotRun(f"{self.path}: cannot parse expression at {value} in module {module.name}")
        if self.peek()[1] != "[":
            return module.bits(value)
        self.take("[")
        msb = int(self.take()[1])
        if self.peek()[1] == ":":
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{value}[{msb}]"]

    def declaration(self, module, keyword):
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take()[1]
            if span:
                module.ranges[name] = span
            if self.take()[1] == ";":
                return

    def module(self):
        module = Module(self.take()[1])
        self.take("(")
        while self.peek()[1] != ")":
            kind, value = self.take()
            if kind == "id":
                module.ports.append(value)
        self.take(")")
        self.take(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout", "wire"):
                self.declaration(module, value)
            elif value == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif kind == "id":
                instance = self.take()[1]
                connections = []
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    bits = self.expression(module) if self.peek()[1] != ")" else []
                    self.take(")")
                    connections.append((pin, bits))
                    if self.peek()[1] != ")":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((value, instance, connections))
            else:
                raise CannotRun(f"{self.path}: cannot parse statement at {value} in module {module.name}")

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take()[1] == "module":
                module = self.module()
                found[module.name] = module
        return found


class UnionFind:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        parent = self.parent.setdefault(item, item)
        if parent == item:
            return item
        root = item
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[item] != root:
            self.parent[item], item = root, self.parent[item]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def pin_bits(macro, pin):
    if pin in macro.pins:
        return [pin]
    indices = sorted((int(name[len(pin) + 1:-1]) for name in macro.pins
                      if name.startswith(pin + "[") and name.endswith("]")), reverse=True)
    return [f"{pin}[{index}]" for index in indices]


# Flat schematic: terminal (instance, pin) to net, instance to master
def flatten_netlist(modules, top, macros):
    if top not in modules:
        raise CannotRun(f"netlist has no module {top}")
    nets = UnionFind()
    terminals = {}
    instances = {}

    def expand(module, prefix):
        for left, right in module.assigns:
            if len(left) != len(right):
                raise CannotRun(f"assign of {len(right)} bits to {len(left)} in module {module.name}")
            for first, second in zip(left, right):
                nets.union(prefix + first, prefix + second)
        for master, name, connections in module.instances:
            path = prefix + name
            if master in modules:
                child = modules[master]
                for pin, bits in connections:
                    ports = child.bits(pin)
                    if len(ports) != len(bits):
                        raise CannotRun(f"{path}: {len(bits)} bits on port {pin} of {len(ports)}")
                    for port, bit in zip(ports, bits):
                        nets.union(prefix + bit, f"{path}/{port}")
                expand(child, path + "/")
            elif master in macros:
                instances[path] = master
                for pin, bits in connections:
                    names = pin_bits(macros[master], pin)
                    if len(names) != len(bits):
                        raise CannotRun(f"{path}: {len(bits)} bits on pin {pin} of {master} with {len(names)}")
                    for name, bit in zip(names, bits):
                        terminals[(path, name)] = prefix + bit
            else:
                raise CannotRun(f"{path}: master {master} is neither a LEF macro nor a netlist module")

    expand(modules[top], "")
    for port in modules[top].ports:
        for bit in modules[top].bits(port):
            terminals[(PORT, bit)] = bit
    return {terminal: nets.find(net) for terminal, net in terminals.items()}, instances


# Layout copies for the self-test: one net cut, or two ports shorted
def touching(layout, index, box):
    shapes = db.RecursiveShapeIterator(layout, layout.top_cell(), index, box, False)
    count = 0
    while not shapes.at_end():
        count += 1
        shapes.next()
    return count


def write_cut(layout, layers, target):
    top = layout.top_cell()
    gap = int(round(0.1 / layout.dbu))
    for name in ("M3", "M4", "M2"):
        index = layers[name]
        boxes = [(shape, shape.polygon.bbox()) for shape in top.shapes(index).each(db.Shapes.SBoxes | db.Shapes.SPaths)
                 if shape.polygon.is_box()]
        widths = defaultdict(int)
        for shape, box in boxes:
            widths[min(box.width(), box.height())] += 1
        if not widths:
            continue
        # Signal wires have the layer's most common width
        width = max(widths, key=widths.get)
        wires = sorted((item for item in boxes if min(item[1].width(), item[1].height()) == width),
                       key=lambda item: -max(item[1].width(), item[1].height()))
        for shape, box in wires[:200]:
            center = box.center()
            if box.width() > box.height():
                cut = db.Box(center.x - gap // 2, box.bottom, center.x + gap // 2, box.top)
                pieces = [db.Box(box.left, box.bottom, cut.left, box.top), db.Box(cut.right, box.bottom, box.right, box.top)]
            else:
                cut = db.Box(box.left, center.y - gap // 2, box.right, center.y + gap // 2)
                pieces = [db.Box(box.left, box.bottom, box.right, cut.bottom), db.Box(box.left, cut.top, box.right, box.top)]
            # Keep only a cut that no other shape on the layer bridges
            if touching(layout, index, cut) != 1:
                continue
            shapes = top.shapes(index)
            shapes.erase(shape)
            for piece in pieces:
                shapes.insert(piece)
            layout.write(str(target))
            print(f"Flat LVS: wrote {target} with {name} wire {box.to_dtype(layout.dbu)} cut at "
                  f"{cut.to_dtype(layout.dbu)}")
            return
    raise CannotRun("no wire to cut in the top cell")


def write_short(layout, layers, target):
    top = layout.top_cell()
    for name in METALS:
        pins = [shape.bbox() for shape in top.shapes(layers[name + ".PIN"]).each(db.Shapes.SBoxes)]
        placed = []
        for shape in top.shapes(layers[name + ".LABEL"]).each(db.Shapes.STexts):
            found = [box for box in pins if box.contains(shape.text_pos)]
            if found:
                placed.append((shape.text_string, found[0]))
        placed.sort(key=lambda item: (item[1].left, item[1].right, item[1].bottom))
        for (first, first_box), (second, second_box) in zip(placed, placed[1:]):
            if (first_box.left, first_box.right) != (second_box.left, second_box.right):
                continue
            bridge = db.Box(first_box.left, first_box.top, first_box.right, second_box.bottom)
            # Bridge two neighbouring pins on one edge with nothing else between them
            if bridge.empty() or touching(layout, layers[name], bridge) != 2:
                continue
            top.shapes(layers[name]).insert(bridge)
            layout.write(str(target))
            print(f"Flat LVS: wrote {target} with ports {first} and {second} joined by {name} "
                  f"{bridge.to_dtype(layout.dbu)}")
            return
    raise CannotRun("no pair of neighbouring port pins to short")


def extract(layout, layers, macros, modules, jobs):
    top = layout.top_cell()

    # Replace each black box by its LEF pins and one label per pin shape
    labels = {name: layout.layer(db.LayerInfo(f"LVS_{name}_LABEL")) for name in METALS}
    boxes = 0
    for cell in layout.each_cell():
        macro = macros.get(cell.name)
        if macro is None:
            continue
        boxes += 1
        for index in layout.layer_indexes():
            cell.shapes(index).clear()
        for pin, shapes in macro.pins.items():
            for layer, points in shapes:
                if layer not in METALS + VIAS:
                    raise CannotRun(f"pin {pin} of {macro.name} on layer {layer}")
                polygon = db.DPolygon([db.DPoint(x, y) for x, y in points])
                cell.shapes(layers[layer]).insert(polygon)
                if layer in VIAS:
                    continue
                center = polygon.bbox().center()
                if not polygon.inside(center):
                    center = polygon.each_point_hull().__next__()
                cell.shapes(labels[layer]).insert(db.DText(pin, db.DTrans(center.x, center.y)))
    progress(f"{boxes} cells replaced by their LEF pins")

    # Any other cell carries routing only
    for cell in layout.each_cell():
        if cell.name in macros or cell.name in modules or cell.is_empty():
            continue
        for index in layout.layer_indexes():
            if layout.get_info(index).layer in DEVICE_LAYERS and not cell.shapes(index).is_empty():
                raise CannotRun(f"cell {cell.name} holds devices but is neither a LEF macro nor a netlist module")

    # Top port labels
    ports = 0
    for name in METALS:
        for source in (f"{name}.LABEL", f"{name}.PIN"):
            for shape in top.shapes(layers[source]).each(db.Shapes.STexts):
                top.shapes(labels[name]).insert(shape.text)
                ports += 1
    progress(f"{ports} port labels in {top.name}")

    # Extract metal and via connectivity
    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    l2n.threads = jobs
    metal = []
    for name in METALS:
        drawing = l2n.make_layer(layers[name], name)
        pin = l2n.make_layer(layers[name + ".PIN"], name + "_PIN")
        text = l2n.make_text_layer(labels[name], name + "_LABEL")
        l2n.connect(drawing)
        l2n.connect(pin)
        l2n.connect(drawing, pin)
        l2n.connect(drawing, text)
        l2n.connect(pin, text)
        metal.append(drawing)
    for level, name in enumerate(VIAS):
        cut = l2n.make_layer(layers[name], name)
        l2n.connect(cut)
        l2n.connect(metal[level], cut)
        l2n.connect(cut, metal[level + 1])
    progress("extracting M1 to M9 with V1 to V8")
    l2n.extract_netlist()
    netlist = l2n.netlist()
    routing = [circuit for circuit in netlist.each_circuit()
               if circuit.name not in macros and circuit.name not in modules]
    for circuit in routing:
        netlist.flatten_circuit(circuit)
    progress(f"extracted, {len(routing)} routing cells flattened")
    return l2n


# Flat layout: terminal to extracted net
def flatten_layout(layout, netlist, macros, modules):
    top = layout.top_cell()
    dbu = layout.dbu

    def key(cell, trans):
        return (cell, trans.is_mirror(), int(round(trans.angle)) % 360,
                int(round(trans.disp.x / dbu)), int(round(trans.disp.y / dbu)))

    # Instance names from the GDS properties, each cell read once
    names = {}
    members = {}
    unnamed = []

    def read_cell(cell):
        if cell.name in names:
            return
        local = {}
        children = []
        for instance in cell.each_inst():
            child = instance.cell
            if child.name not in macros and child.name not in modules:
                continue
            name = instance.property(1)
            if name is None or instance.is_regular_array():
                unnamed.append(f"{child.name} at {instance.dcplx_trans} in {cell.name}")
                continue
            local[key(child.name, instance.dcplx_trans)] = str(name)
            children.append((str(name), child))
            if child.name in modules:
                read_cell(child)
        names[cell.name] = local
        members[cell.name] = children

    read_cell(top)
    if unnamed:
        raise CannotRun(f"{len(unnamed)} instances without a name, for example {unnamed[0]}")
    instances = {}

    def walk(cell, prefix):
        for name, child in members[cell.name]:
            if child.name in macros:
                instances[prefix + name] = child.name
            else:
                walk(child, f"{prefix}{name}/")

    walk(top, "")

    # Each hierarchical circuit once: its leaf terminals and child pins per net
    summaries = {}

    def summarize(circuit):
        if circuit.name in summaries:
            return summaries[circuit.name]
        local = names.get(circuit.name, {})
        subcircuits = {}
        for subcircuit in circuit.each_subcircuit():
            inner = subcircuit.circuit_ref()
            name = local.get(key(inner.name, subcircuit.trans))
            if name is None:
                raise CannotRun(f"no GDS instance of {inner.name} at {subcircuit.trans} in {circuit.name}")
            subcircuits[subcircuit.id()] = (name, inner)
        # Nets are told apart by their cluster, so a repeated cluster would merge two nets
        clusters = [net.cluster_id for net in circuit.each_net()]
        if len(set(clusters)) != len(clusters):
            raise CannotRun(f"nets of {circuit.name} share a cluster id after the routing cells were flattened")
        leaves = []
        joins = []
        for net in circuit.each_net():
            for reference in net.each_subcircuit_pin():
                name, inner = subcircuits[reference.subcircuit().id()]
                pin_net = inner.net_for_pin(reference.pin().id())
                if inner.name in macros:
                    for pin in (pin_net.name or "").split(","):
                        leaves.append((net.cluster_id, name, pin))
                else:
                    joins.append((net.cluster_id, name, pin_net.cluster_id))
        children = [(name, inner) for name, inner in subcircuits.values() if inner.name not in macros]
        summaries[circuit.name] = (leaves, joins, children)
        return summaries[circuit.name]

    nets = UnionFind()
    terminals = defaultdict(list)

    def expand(circuit, prefix):
        leaves, joins, children = summarize(circuit)
        for net_id, name, pin in leaves:
            terminals[(prefix + name, pin)].append((prefix, net_id))
        for net_id, name, inner_net in joins:
            nets.union((prefix, net_id), (f"{prefix}{name}/", inner_net))
        for name, inner in children:
            expand(inner, f"{prefix}{name}/")

    top_circuit = netlist.circuit_by_name(top.name)
    if top_circuit is None:
        raise CannotRun(f"no circuit {top.name} in the extracted netlist")
    expand(top_circuit, "")
    for net in top_circuit.each_net():
        for label in (net.name or "").split(","):
            if label:
                terminals[(PORT, label)].append(("", net.cluster_id))

    # A black-box pin joins every shape of that pin
    result = {}
    for terminal, places in terminals.items():
        for place in places[1:]:
            nets.union(places[0], place)
    for terminal, places in terminals.items():
        result[terminal] = nets.find(places[0])
    return result, instances


def compare(schematic, layout, schematic_instances, layout_instances, macros):
    classes = defaultdict(list)

    # Instances
    for name, master in sorted(schematic_instances.items()):
        if name not in layout_instances:
            classes["instance missing from the layout"].append(f"{name} ({master})")
        elif layout_instances[name] != master:
            classes["instance master differs"].append(f"{name}: netlist {master}, layout {layout_instances[name]}")
    physical = 0
    for name, master in sorted(layout_instances.items()):
        if name in schematic_instances:
            continue
        if all(use in SUPPLY_USES for use in macros[master].uses.values()):
            physical += 1
        else:
            classes["instance missing from the netlist"].append(f"{name} ({master})")

    # Supply: one net for every POWER pin, another for every GROUND pin
    supply = defaultdict(lambda: defaultdict(list))
    supply_pins = 0
    for (name, pin), net in layout.items():
        if name == PORT:
            continue
        use = macros[layout_instances[name]].uses.get(pin, "SIGNAL")
        if use in SUPPLY_USES:
            supply[use][net].append(f"{name}/{pin}")
            supply_pins += 1
    for name, master in layout_instances.items():
        for pin, use in macros[master].uses.items():
            if use in SUPPLY_USES and (name, pin) not in layout:
                classes["supply pin unconnected"].append(f"{name}/{pin}")
    supply_nets = {}
    for use in sorted(SUPPLY_USES):
        groups = sorted(supply[use].items(), key=lambda item: -len(item[1]))
        if groups:
            supply_nets[use] = groups[0][0]
        for net, pins in groups[1:]:
            classes["supply net split"].append(f"{use} island of {len(pins)} pins, e.g. {pins[0]}")
    if len(supply_nets) == 2 and supply_nets["POWER"] == supply_nets["GROUND"]:
        classes["supply short"].append("POWER and GROUND pins on one net")

    # Signals: group the terminals by net on both sides
    by_schematic = defaultdict(list)
    for terminal, net in schematic.items():
        by_schematic[net].append(terminal)
    by_layout = defaultdict(list)
    for terminal, net in layout.items():
        by_layout[net].append(terminal)
    compared_nets = compared_pins = dangling = 0
    for net, members in by_schematic.items():
        if len(members) < 2:
            dangling += 1
            continue
        compared_nets += 1
        compared_pins += len(members)
        places = defaultdict(list)
        for terminal in sorted(members):
            places[layout.get(terminal)].append("/".join(terminal))
        if len(places) > 1 or None in places:
            groups = [" ".join(pins[:3]) + (" ..." if len(pins) > 3 else "")
                      for place, pins in places.items() if place is not None]
            detail = f"{net}: {len(members)} pins on {len(groups)} layout nets: {' | '.join(groups[:4])}"
            if None in places:
                detail += f", unconnected: {' '.join(places[None][:3])}"
            classes["open"].append(detail)
    supply_set = set(supply_nets.values())
    for net, members in by_layout.items():
        signals = [terminal for terminal in members if terminal[0] == PORT or
                   macros[layout_instances[terminal[0]]].uses.get(terminal[1], "SIGNAL") not in SUPPLY_USES]
        if net in supply_set:
            for terminal in signals:
                if terminal[0] != PORT or terminal in schematic:
                    classes["signal on a supply net"].append("/".join(terminal))
            continue
        if len(members) < 2:
            continue
        owners = {}
        for terminal in sorted(signals):
            owners.setdefault(schematic.get(terminal), "/".join(terminal))
        if len(set(owners) - {None}) > 1:
            shown = ", ".join([f"{owner} ({pin})" for owner, pin in sorted(owners.items(), key=str)
                               if owner is not None][:4])
            classes["short"].append(f"layout net joins {len(set(owners) - {None})} netlist nets: {shown}")
        if None in owners:
            extra = [terminal for terminal in signals if terminal not in schematic]
            classes["pin connected only in the layout"].append(
                f"{'/'.join(extra[0])} on a layout net of {len(members)} pins")
    for terminal, net in layout.items():
        if terminal[0] == PORT and terminal not in schematic and net not in supply_set:
            classes["label without a netlist port"].append(terminal[1])
    return classes, compared_nets, compared_pins, dangling, supply_pins, physical


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", action="append",
                        help="top netlist first, then the netlists of the hardened partitions")
    parser.add_argument("--lef", action="append", help="LEF of the black-box cells (kit cells and register files by default)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--write-cut", help="write a copy of the GDS with one wire cut and stop")
    parser.add_argument("--write-short", help="write a copy of the GDS with two port pins joined and stop")
    arguments = parser.parse_args()

    folder = Path(arguments.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    if db is None:
        raise CannotRun(f"no klayout module in {sys.executable}")
    missing = [path for path in [arguments.gds] + (arguments.netlist or []) if not Path(path).exists()]
    if missing:
        raise CannotRun(f"missing {', '.join(missing)}")

    # Read the layout
    names = read_layer_map(LAYER_TECH)
    layout = db.Layout()
    layout.read(arguments.gds)
    layers = {name: layout.layer(*number) for name, number in names.items()}
    if len(layout.top_cells()) != 1:
        raise CannotRun(f"{arguments.gds} has {len(layout.top_cells())} top cells")
    top = layout.top_cell().name
    progress(f"read {arguments.gds}, top cell {top}, {layout.cells()} cells")

    if arguments.write_cut:
        write_cut(layout, layers, arguments.write_cut)
        return
    if arguments.write_short:
        write_short(layout, layers, arguments.write_short)
        return

    # Read the black boxes and the netlists
    if not arguments.netlist:
        raise CannotRun("no netlist given")
    macros = read_lefs(arguments.lef or DEFAULT_LEFS)
    progress(f"read {len(macros)} LEF macros")
    modules = {}
    for path in arguments.netlist:
        modules.update(Parser(path).modules())
    progress(f"read {len(modules)} netlist modules: {', '.join(sorted(modules))}")
    schematic, schematic_instances = flatten_netlist(modules, top, macros)
    progress(f"flat netlist: {len(schematic_instances)} instances, {len(schematic)} pins")

    # Extract the layout
    l2n = extract(layout, layers, macros, modules, arguments.jobs)
    extracted, layout_instances = flatten_layout(layout, l2n.netlist(), macros, modules)
    progress(f"flat layout: {len(layout_instances)} instances, {len(extracted)} connected pins")

    # Compare
    classes, nets, pins, dangling, supply_pins, physical = compare(
        schematic, extracted, schematic_instances, layout_instances, macros)
    print(f"Flat LVS: compared {nets} nets with {pins} pins ({dangling} single-pin netlist nets checked for shorts only), "
          f"{supply_pins} supply pins, {physical} physical-only cells")
    report = folder / "flat_lvs.rpt"
    with open(report, "w") as output:
        for name, items in sorted(classes.items()):
            output.write(f"{name}: {len(items)}\n")
            for item in items:
                output.write(f"  {item}\n")
    if classes:
        for name, items in sorted(classes.items()):
            print(f"Mismatch {name}: {len(items)}")
            for item in items[:EXAMPLES]:
                print(f"  {item}")
        count = sum(len(items) for items in classes.values())
        print(f"FAIL flat-lvs: {count} mismatch{'es' if count > 1 else ''} in {len(classes)} "
              f"class{'es' if len(classes) > 1 else ''}, see {report}")
        sys.exit(1)
    print(f"PASS flat-lvs: {nets} nets and {pins} pins match, {len(schematic_instances)} instances")


if __name__ == "__main__":
    try:
        main()
    except CannotRun as error:
        print(f"FAIL flat-lvs: cannot run: {error}")
        sys.exit(1)
