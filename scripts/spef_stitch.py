#!/usr/bin/env python3
# Flat SPEF of the top and its partition copies

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL spef stitch: {message}")
    sys.exit(1)


def read_spef(path):
    # Header lines, ports and nets, with the name map resolved
    header = []
    ports = []
    nets = []
    names = {}
    section = "header"
    net = None

    def resolve(token):
        if not token.startswith("*") or len(token) < 2 or not token[1].isdigit():
            return token
        key, _, rest = token.partition(":")
        if key not in names:
            fail(f"{path}: unknown name {key}")
        return names[key] + (":" + rest if rest else "")

    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            line = line.rstrip("\n")
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            keyword = fields[0]
            if keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*PORTS":
                section = "ports"
            elif keyword == "*D_NET":
                net = {"name": resolve(fields[1]), "total": float(fields[2]), "conn": [], "cap": [], "res": []}
                nets.append(net)
                section = "net"
            elif keyword in ("*CONN", "*CAP", "*RES") and net is not None:
                section = keyword[1:].lower()
            elif keyword == "*END":
                net = None
                section = "between"
            elif section == "header":
                header.append(line)
            elif section == "names" and len(fields) == 2 and keyword.startswith("*"):
                names[keyword] = fields[1]
            elif section == "ports":
                ports.append([resolve(fields[0])] + fields[1:])
            elif section == "conn" and keyword in ("*P", "*I", "*N"):
                net["conn"].append([keyword, resolve(fields[1])] + fields[2:])
            elif section == "cap" and len(fields) in (3, 4):
                net["cap"].append([resolve(field) for field in fields[1:-1]] + [fields[-1]])
            elif section == "res" and len(fields) == 4:
                net["res"].append([resolve(fields[1]), resolve(fields[2]), fields[3]])
            else:
                fail(f"{path} line {number}: cannot parse '{line}'")
    return header, ports, nets


def units(header):
    return {line.split()[0]: " ".join(line.split()[1:]) for line in header
            if line.split()[0] in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")}


def local_name(name, prefix):
    # Partition names are flat, so a divider inside one is part of the name
    return prefix + "/" + re.sub(r"(?<!\\)/", r"\\/", name)


def node_name(token, prefix, renamed=None):
    if ":" in token:
        owner, _, pin = token.rpartition(":")
        if renamed and owner in renamed and pin.isdigit():
            target, base = renamed[owner]
            return f"{target}:{base + int(pin)}"
        return f"{local_name(owner, prefix)}:{pin}"
    return f"{prefix}:{token}"


def node_ids(net, owner):
    # Numbered internal nodes of one net as they appear in its caps and resistors
    ids = [0]
    for entry in net["cap"] + net["res"]:
        for token in entry[:-1]:
            name, _, pin = token.rpartition(":")
            if name == owner and pin.isdigit():
                ids.append(int(pin))
    return ids


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in (arguments.top, arguments.partition):
        if not Path(path).exists():
            fail(f"cannot run: missing {path}")
    print(f"SPEF stitch: reading {arguments.top} and {arguments.partition}")
    top_header, top_ports, top_nets = read_spef(arguments.top)
    partition_header, _, partition_nets = read_spef(arguments.partition)
    if units(partition_header) != units(top_header):
        fail("the two SPEFs differ in units or delimiters")
    if units(top_header).get("*DIVIDER") != "/" or units(top_header).get("*DELIMITER") != ":":
        fail("expected divider / and delimiter :")

    # Top nets by the partition pins that they reach, matched without escapes
    owner_of = {}
    for net in top_nets:
        for entry in net["conn"]:
            if entry[0] == "*I" and entry[1].split(":")[0] in arguments.instances:
                owner_of[entry[1].replace("\\", "")] = net

    # Top net of each partition net that reaches a port
    def targets_of(instance, net):
        port_pins = [entry[1] for entry in net["conn"] if entry[0] == "*P"]
        keys = [f"{instance}:{pin}".replace("\\", "") for pin in port_pins]
        targets = {id(owner_of[key]): owner_of[key] for key in keys if key in owner_of}
        if len(targets) > 1:
            fail(f"{instance}/{net['name']} reaches {len(targets)} top nets")
        return next(iter(targets.values()), None)

    # Number the internal nodes of a joined partition net as nodes of its top
    # net, after the top's own. Nodes named after the partition's net inside
    # the top net's section lost their coupling caps in the timer (28 to 33 ps
    # early at the partitions' flops on the clock's root nets).
    next_id = {}
    renamed = {}
    for instance in arguments.instances:
        renamed[instance] = {}
        for net in partition_nets:
            target = targets_of(instance, net)
            if target is None:
                continue
            if id(target) not in next_id:
                next_id[id(target)] = max(node_ids(target, target["name"])) + 1
            renamed[instance][net["name"]] = (target["name"], next_id[id(target)])
            next_id[id(target)] += max(node_ids(net, net["name"])) + 1

    # Join each partition net that reaches a port to the top net at that pin
    joined = 0
    separate = []
    for instance in arguments.instances:
        names = renamed[instance]
        for net in partition_nets:
            target = targets_of(instance, net)
            conn = []
            for entry in net["conn"]:
                if entry[0] == "*P":
                    if target is None:
                        conn.append(["*I", f"{instance}:{entry[1]}"] + entry[2:])
                else:
                    conn.append([entry[0], node_name(entry[1], instance, names)] + entry[2:])
            cap = [[node_name(token, instance, names) for token in entry[:-1]] + [entry[-1]] for entry in net["cap"]]
            res = [[node_name(entry[0], instance, names), node_name(entry[1], instance, names), entry[2]]
                   for entry in net["res"]]
            if target is not None:
                target["conn"] += conn
                target["cap"] += cap
                target["res"] += res
                target["total"] += net["total"]
                joined += 1
            else:
                separate.append({"name": local_name(net["name"], instance), "total": net["total"],
                                 "conn": conn, "cap": cap, "res": res})
    print(f"SPEF stitch: {joined} partition nets joined to top nets, {len(separate)} kept inside their partition")

    # Write one flat SPEF
    with open(arguments.out, "w") as output:
        for line in top_header:
            output.write(line + "\n")
        output.write("\n*PORTS\n")
        for port in top_ports:
            output.write(" ".join(port) + "\n")
        for net in top_nets + separate:
            output.write(f"\n*D_NET {net['name']} {net['total']:.6g}\n*CONN\n")
            for entry in net["conn"]:
                output.write(" ".join(entry) + "\n")
            output.write("*CAP\n")
            for index, entry in enumerate(net["cap"], 1):
                output.write(f"{index} {' '.join(entry)}\n")
            output.write("*RES\n")
            for index, entry in enumerate(net["res"], 1):
                output.write(f"{index} {' '.join(entry)}\n")
            output.write("*END\n")
    print(f"SPEF stitch: wrote {arguments.out}")


if __name__ == "__main__":
    main()
