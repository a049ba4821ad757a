#!/usr/bin/env python3
"""Flat SPEF of the chip and its partition."""

import argparse
import sys

# Partition nodes on a chip net are numbered from a multiple of this, clear of
# the net's own node numbers.
NODE_STRIDE = 1000000
SCALES = {"NS": 1.0, "PS": 1e-3, "PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.ports = []
        self.nets = []
        self.units = {}
        self.names = {}
        self.read()

    def resolve(self, token):
        # Expand a name map index, keeping the pin or node suffix
        if not token.startswith("*"):
            return token
        base, colon, suffix = token.partition(":")
        name = self.names.get(base)
        if name is None:
            raise ValueError(f"{self.path}: no name map entry for {base}")
        return name + colon + suffix

    def read(self):
        section = "header"
        net = None
        with open(self.path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "*NAME_MAP":
                    section = "names"
                elif key == "*PORTS":
                    section = "ports"
                elif key == "*D_NET":
                    net = {"name": self.resolve(words[1]), "total": float(words[2]),
                           "conn": [], "cap": [], "res": []}
                    self.nets.append(net)
                    section = "conn"
                elif key in ("*CONN", "*CAP", "*RES"):
                    section = key[1:].lower()
                elif key == "*END":
                    net = None
                    section = "between"
                elif section == "header":
                    self.header.append(line.rstrip("\n"))
                    if key in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
                        self.units[key] = (float(words[1]), words[2].upper())
                elif section == "names":
                    self.names[key] = words[1]
                elif section == "ports":
                    self.ports.append(line.strip())
                elif section == "conn":
                    net["conn"].append([key, self.resolve(words[1])] + words[2:])
                elif section in ("cap", "res"):
                    net[section].append([self.resolve(word) for word in words[1:-1]] + [float(words[-1])])
                else:
                    raise ValueError(f"{self.path}: unexpected line: {line.strip()}")
        self.check_format()

    def check_format(self):
        for line in self.header:
            words = line.split()
            if words[0] == "*DIVIDER" and words[1] != "/":
                raise ValueError(f"{self.path}: divider {words[1]}, expected /")
            if words[0] == "*DELIMITER" and words[1] != ":":
                raise ValueError(f"{self.path}: delimiter {words[1]}, expected :")
        for key in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
            if key not in self.units or self.units[key][1] not in SCALES:
                raise ValueError(f"{self.path}: {key} missing or in an unknown unit")
        if self.units["*T_UNIT"] != (1.0, "NS"):
            raise ValueError(f"{self.path}: *T_UNIT is not 1 NS")
        self.cap_factor = self.units["*C_UNIT"][0] * SCALES[self.units["*C_UNIT"][1]]
        self.res_factor = self.units["*R_UNIT"][0] * SCALES[self.units["*R_UNIT"][1]]


def split_node(name):
    base, colon, suffix = name.rpartition(":")
    if not colon:
        return name, None
    return base, suffix


def port_key(name):
    return name.replace("\\", "")


class Stitch:
    def __init__(self, partition, chip, instance, bypass):
        self.partition = partition
        self.chip = chip
        self.prefix = instance + "/"
        self.instance_pin = instance + ":"
        self.dropped = []
        self.partition_nets = {net["name"] for net in partition.nets}
        self.port_nets = {}
        self.boundary = {}
        self.alias = {}
        self.chip_ports = {}
        if bypass:
            self.bypass(bypass)
        self.map_ports()

    def bypass(self, cell):
        # Join the cell's output net to its input net at the cell's pins
        source = sink = None
        for net in self.partition.nets:
            for entry in net["conn"]:
                if entry[0] == "*I" and split_node(entry[1])[0] == cell:
                    if entry[2] == "I":
                        source = net
                    else:
                        sink = net
        if source is None or sink is None:
            raise ValueError(f"cell {cell} has no input and output net in {self.partition.path}")
        for net in (source, sink):
            if any(entry[0] == "*P" for entry in net["conn"]):
                raise ValueError(f"cell {cell} touches port net {net['name']}")
        junction = f"{source['name']}:{2 * NODE_STRIDE}"
        for entry in source["conn"] + sink["conn"]:
            if entry[0] == "*I" and split_node(entry[1])[0] == cell:
                self.alias[entry[1]] = junction
        self.alias[("net", sink["name"])] = (source["name"], 2 * NODE_STRIDE)
        source["conn"] = [entry for entry in source["conn"] + sink["conn"]
                          if not (entry[0] == "*I" and split_node(entry[1])[0] == cell)]
        source["cap"] += sink["cap"]
        source["res"] += sink["res"]
        source["total"] += sink["total"]
        self.partition.nets.remove(sink)
        print(f"stitch: {cell} bypassed, {sink['name']} joined to {source['name']}")

    def map_ports(self):
        # Find the chip net on each partition pin
        chip_ports = self.chip_ports
        if self.chip:
            for net in self.chip.nets:
                count = 0
                for entry in net["conn"]:
                    # The extractor escapes the instance's hierarchy dots
                    pin = port_key(entry[1])
                    if entry[0] == "*I" and pin.startswith(self.instance_pin):
                        port = pin[len(self.instance_pin):]
                        count += 1
                        chip_ports[port] = (net["name"], count * NODE_STRIDE)
        for net in self.partition.nets:
            ports = [port_key(entry[1]) for entry in net["conn"] if entry[0] == "*P"]
            if len(ports) > 1:
                raise ValueError(f"partition net {net['name']} joins ports {ports}, a feedthrough")
            if ports and ports[0] in chip_ports:
                self.port_nets[net["name"]] = chip_ports[ports[0]]
                self.boundary[ports[0]] = chip_ports[ports[0]]
        self.unmapped = sorted({port_key(entry[1]) for net in self.partition.nets
                                for entry in net["conn"] if entry[0] == "*P"} - set(self.boundary))
        self.dropped_port_nets = {net["name"] for net in self.partition.nets
                                  if any(entry[0] == "*P" for entry in net["conn"])
                                  and net["name"] not in self.port_nets}

    def partition_node(self, name):
        # Partition node in flat names; None for a node of a dropped net
        name = self.alias.get(name, name)
        base, suffix = split_node(name)
        if suffix is None:
            if port_key(name) in self.boundary:
                chip_net, offset = self.boundary[port_key(name)]
                return f"{chip_net}:{offset}"
            return None
        if suffix.isdigit() and base in self.partition_nets:
            node = int(suffix)
            if ("net", base) in self.alias:
                base, offset = self.alias[("net", base)]
                node += offset
            if base in self.port_nets:
                chip_net, offset = self.port_nets[base]
                return f"{chip_net}:{offset + node}"
            if base in self.dropped_port_nets:
                return None
            return f"{self.prefix}{base}:{node}"
        return self.prefix + name

    def chip_node(self, name):
        if port_key(name).startswith(self.instance_pin):
            port = port_key(name)[len(self.instance_pin):]
            chip_net, offset = self.chip_ports[port]
            return f"{chip_net}:{offset}"
        return name

    def elements(self, items, rename, factor, coupling=False):
        # Rename the nodes of caps or resistors. A coupling to a node that is
        # left out is grounded at this net's end, as the reader grounds every
        # coupling.
        kept = []
        for item in items:
            nodes = [rename(node) for node in item[:-1]]
            if None in nodes and not (coupling and len(nodes) == 2 and nodes != [None, None]):
                raise ValueError(f"node {item[0]} lost")
            if None in nodes:
                self.dropped.append(item[:-1])
                nodes = [node for node in nodes if node is not None]
            kept.append(nodes + [item[-1] * factor])
        return kept

    def partition_conn(self, net):
        return [[entry[0], self.prefix + entry[1]] + entry[2:]
                for entry in net["conn"] if entry[0] == "*I"]

    def nets(self):
        # Flat nets: partition nets, then chip nets with their partition parts
        partition = self.partition
        joined = {}
        for net in partition.nets:
            if net["name"] in self.port_nets:
                joined.setdefault(self.port_nets[net["name"]][0], []).append(net)
                continue
            if net["name"] in self.dropped_port_nets:
                continue
            yield {"name": self.prefix + net["name"],
                   "total": net["total"] * partition.cap_factor,
                   "conn": self.partition_conn(net),
                   "cap": self.elements(net["cap"], self.partition_node, partition.cap_factor, True),
                   "res": self.elements(net["res"], self.partition_node, partition.res_factor)}
        if not self.chip:
            return
        chip = self.chip
        for net in chip.nets:
            flat = {"name": net["name"],
                    "total": net["total"] * chip.cap_factor,
                    "conn": [entry for entry in net["conn"]
                             if not (entry[0] == "*I" and port_key(entry[1]).startswith(self.instance_pin))],
                    "cap": self.elements(net["cap"], self.chip_node, chip.cap_factor, True),
                    "res": self.elements(net["res"], self.chip_node, chip.res_factor)}
            for part in joined.get(net["name"], []):
                flat["total"] += part["total"] * partition.cap_factor
                flat["conn"] += self.partition_conn(part)
                flat["cap"] += self.elements(part["cap"], self.partition_node, partition.cap_factor, True)
                flat["res"] += self.elements(part["res"], self.partition_node, partition.res_factor)
            yield flat


def number(value):
    return f"{value:.6g}"


def write(stitch, path, scale):
    source = stitch.chip or stitch.partition
    count = 0
    with open(path, "w") as out:
        for line in source.header:
            words = line.split()
            if words[0] == "*DESIGN":
                line = '*DESIGN "ludlow"'
            elif words[0] == "*C_UNIT":
                line = f"*C_UNIT {scale} PF"
            elif words[0] == "*R_UNIT":
                line = "*R_UNIT 1 OHM"
            elif words[0] == "*T_UNIT":
                line = "*T_UNIT 1 NS"
            out.write(line + "\n")
        if stitch.chip and stitch.chip.ports:
            out.write("\n*PORTS\n")
            for port in stitch.chip.ports:
                out.write(port + "\n")
        for net in stitch.nets():
            out.write(f"\n*D_NET {net['name']} {number(net['total'])}\n*CONN\n")
            for entry in net["conn"]:
                out.write(" ".join(entry) + "\n")
            out.write("*CAP\n")
            for index, item in enumerate(net["cap"], 1):
                out.write(f"{index} {' '.join(item[:-1])} {number(item[-1])}\n")
            out.write("*RES\n")
            for index, item in enumerate(net["res"], 1):
                out.write(f"{index} {' '.join(item[:-1])} {number(item[-1])}\n")
            out.write("*END\n")
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description="Stitch the partition's SPEF into the chip's at the partition's pins.")
    parser.add_argument("--partition", required=True, help="partition SPEF, nominal")
    parser.add_argument("--chip", help="chip SPEF, nominal; without it the partition's port nets are left out")
    parser.add_argument("--instance", default="u_decode.u_engine")
    parser.add_argument("--bypass", help="partition cell whose output net is joined to its input net")
    parser.add_argument("--write", nargs=2, action="append", required=True, metavar=("SCALE", "FILE"),
                        help="write the flat SPEF with the corner's capacitance scale")
    args = parser.parse_args()

    try:
        partition = Spef(args.partition)
        chip = Spef(args.chip) if args.chip else None
        stitch = Stitch(partition, chip, args.instance, args.bypass)
        for scale, path in args.write:
            stitch.dropped = []
            count = write(stitch, path, float(scale))
            print(f"stitch: {count} nets written to {path}, capacitance scale {scale}")
    except (OSError, ValueError) as error:
        print(f"stitch: FAIL, {error}")
        return 1

    print(f"stitch: {len(stitch.boundary)} partition pins joined to chip nets")
    if stitch.unmapped:
        print(f"stitch: {len(stitch.unmapped)} partition pins without a chip net, first {stitch.unmapped[:4]}")
    if stitch.dropped:
        print(f"stitch: {len(stitch.dropped)} couplings to left-out nodes grounded, first {stitch.dropped[:2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
