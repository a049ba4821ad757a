# ECO 1 patch plan

import argparse
import collections
import math
import re
import sys

import odb

AUTO_NAME = re.compile(r"^_\d+_$")
SEQUENTIAL = ("sg13g2_dfrbp", "sg13g2_sdfrbp", "sg13g2_slgcp", "sg13g2_dllrq")
REPEATERS = ("sg13g2_buf_", "sg13g2_dlygate")
SCAN_MASTERS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
                "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}
# A cut net with more loads than this is a tree, and new pins join its nearest branch
TREE_LOADS = 40
# The cells' fanout limit, and the buffers that keep nets within it
MAX_FANOUT = 8
CLOCK_BUFFER = "sg13g2_buf_8"
DATA_BUFFER = "sg13g2_buf_4"


class PlanError(Exception):
    pass


def say(text):
    print(f"eco1 plan: {text}", flush=True)


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


# Read a flat netlist as Yosys writes it
def parse_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    start = text.find(f"module {top}(")
    if start < 0:
        start = text.find(f"module {top} (")
    if start < 0:
        raise PlanError(f"{path} has no module {top}")
    body = text[start:text.index("endmodule", start)]
    token = r"(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+)"
    cells = {}
    aliases = {}
    for statement in body.split(";")[1:]:
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "inout", "wire")):
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+" + token + r"\s*=\s*" + token + r"\s*$", statement)
            if not match:
                raise PlanError(f"unparsed assignment: {statement[:80]}")
            aliases[clean(match.group(1))] = clean(match.group(2))
            continue
        statement = re.sub(r"^(\S+)\s*#\s*\((?:[^()]|\([^()]*\))*\)", r"\1", statement)
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise PlanError(f"unparsed statement: {statement[:80]}")
        master, name, connections = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*" + token + r"?\s*\)", connections):
            if pin.group(2) is not None:
                pins[pin.group(1)] = clean(pin.group(2))
        cells[clean(name)] = (master, pins)
    return cells, aliases


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return re.sub(r"\s+", "", name)


def is_constant(net):
    return re.match(r"^\d+'[bh]", net) is not None


class Netlist:
    def __init__(self, path, top, db):
        self.cells, self.aliases = parse_netlist(path, top)
        self.db = db
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                if self.direction(master, pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        say(f"read {path}: {len(self.cells)} cells")

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def tied(self, net):
        while net in self.drivers:
            cell, pin = self.drivers[net]
            master, pins = self.cells[cell]
            if master.startswith("sg13g2_tie"):
                return True
            if not master.startswith("sg13g2_buf_"):
                return False
            net = self.resolve(pins["A"])
        return False

    def direction(self, master, pin):
        found = self.db.findMaster(master)
        if found is None:
            raise PlanError(f"no master {master} in the database")
        mterm = found.findMTerm(pin)
        if mterm is None:
            raise PlanError(f"{master} has no pin {pin}")
        return mterm.getIoType()


def is_sequential(master):
    return master.startswith(SEQUENTIAL)


def is_repeater(master):
    return master.startswith(REPEATERS)


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def pin_location(iterm):
    return center(iterm.getInst())


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Find the new logic: new registers and clock gates, and the fan-in of the tap nets
def collect_patch(netlist, block, taps):
    new_cells = set()
    cuts = {}
    constants = set()
    stack = []
    for name, (master, pins) in netlist.cells.items():
        if is_sequential(master) and block.findInst(db_name(name)) is None:
            new_cells.add(name)
            stack.extend(netlist.resolve(net) for pin, net in pins.items()
                         if netlist.direction(master, pin) == "INPUT")
    registers = sorted(cell for cell in new_cells if not netlist.cells[cell][0].startswith("sg13g2_slgcp"))
    tap_nets = {}
    for pattern in taps:
        names = [net for net in set(netlist.drivers) | set(netlist.aliases) if re.fullmatch(pattern, net)]
        if not names:
            raise PlanError(f"tap {pattern} matches no net of the patched netlist")
        for name in sorted(names):
            driven = netlist.resolve(name)
            if not is_constant(driven) and not netlist.tied(driven):
                tap_nets[name] = driven
                stack.append(driven)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if is_constant(net):
            constants.add(net)
            continue
        if net not in netlist.drivers:
            raise PlanError(f"net {net} has no driver in the patched netlist")
        cell, pin = netlist.drivers[net]
        master, pins = netlist.cells[cell]
        if cell in new_cells:
            continue
        if not AUTO_NAME.match(cell):
            inst = block.findInst(db_name(cell))
            if inst is None:
                raise PlanError(f"{cell} ({master}) drives {net} but is not in the start database")
            if inst.findITerm(pin).getNet() is None:
                raise PlanError(f"{cell}/{pin} drives no net in the start database")
            cuts[net] = inst.findITerm(pin).getNet()
            continue

        # A named signal of the RTL that the start also has is taken from there
        if not AUTO_NAME.match(net) and block.findNet(db_name(net)) is not None:
            cuts[net] = block.findNet(db_name(net))
            continue
        new_cells.add(cell)
        stack.extend(netlist.resolve(other) for other_pin, other in pins.items()
                     if netlist.direction(master, other_pin) == "INPUT")
    if constants:
        raise PlanError(f"the patch reads constants {sorted(constants)}; tie them in the netlist")
    return registers, sorted(new_cells), cuts, tap_nets


# Nets of the buffer tree below a driver pin
def tree_nets(root):
    nets = [root]
    index = 0
    while index < len(nets):
        for iterm in nets[index].getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and is_repeater(inst.getMaster().getName()):
                for other in inst.getITerms():
                    if other.isOutputSignal() and other.getNet() is not None:
                        nets.append(other.getNet())
        index += 1
    return nets


def load_count(net):
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--tap", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain-out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--endpoints", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.start)
    block = db.getChip().getBlock()
    say(f"read {args.start}: {len(block.getInsts())} instances")
    netlist = Netlist(args.netlist, block.getName(), db)

    registers, new_cells, cuts, tap_nets = collect_patch(netlist, block, args.tap)
    say(f"{len(registers)} new registers, {len(new_cells)} new cells, {len(cuts)} nets taken from the start")
    if "--debug" in sys.argv[0:0]:
        pass

    # Give the new nets names, keeping the patched netlist's where they are free
    new_nets = {}
    for cell in new_cells:
        master, pins = netlist.cells[cell]
        for pin, net in pins.items():
            net = netlist.resolve(net)
            if net in cuts or net in new_nets or netlist.direction(master, pin) != "OUTPUT":
                continue
            if AUTO_NAME.match(net) or block.findNet(db_name(net)) is not None:
                new_nets[net] = "eco1_net" + net.strip("_")
            else:
                new_nets[net] = db_name(net)
    for name, net in tap_nets.items():
        if net not in new_nets:
            raise PlanError(f"tap net {name} is not driven by a new cell")

    # Name the new cells: registers and clock gates as in the patched netlist
    inst_names = {}
    for cell in new_cells:
        if AUTO_NAME.match(cell):
            inst_names[cell] = "eco1_cell" + cell.strip("_")
        else:
            inst_names[cell] = db_name(cell)

    # Place each new cell at the mean of its placed neighbours
    # Tree nets such as clocks and resets do not pull.
    anchors = collections.defaultdict(list)
    neighbours = collections.defaultdict(set)
    for cell in new_cells:
        master, pins = netlist.cells[cell]
        for pin, net in pins.items():
            net = netlist.resolve(net)
            if net in cuts:
                root = cuts[net]
                driver = root.getFirstOutput()
                if driver is not None and load_count(root) <= TREE_LOADS:
                    anchors[cell].append(center(driver.getInst()))
            else:
                for other, other_pin in netlist.loads.get(net, []) + [netlist.drivers.get(net, (None, None))]:
                    if other in inst_names and other != cell:
                        neighbours[cell].add(other)
    all_anchors = [point for points in anchors.values() for point in points]
    if not all_anchors:
        raise PlanError("the new cells have no placed neighbour")
    middle = (sum(p[0] for p in all_anchors) / len(all_anchors), sum(p[1] for p in all_anchors) / len(all_anchors))
    places = {cell: middle for cell in new_cells}
    for step in range(50):
        moved = {}
        for cell in new_cells:
            points = list(anchors[cell]) + [places[other] for other in neighbours[cell]]
            if points:
                moved[cell] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            else:
                moved[cell] = places[cell]
        places = moved

    # Pins of the start design that the patch moves to new nets
    rewires = []
    for index in range(6):
        sample = block.findInst(db_name(f"u_decode.u_serializer.next_sample[{index}]_reg"))
        mapped = tap_nets.get(f"u_decode.u_serializer.mapped_sample[{index}]")
        if sample is None or mapped not in new_nets:
            raise PlanError(f"no next_sample[{index}] register or mapped_sample[{index}] net")
        for iterm in sample.findITerm("Q").getNet().getITerms():
            if not iterm.isInputSignal() or iterm.getMTerm().getName() == "SCD":
                continue
            if is_repeater(iterm.getInst().getMaster().getName()):
                raise PlanError(f"next_sample[{index}] drives a repeater {iterm.getInst().getName()}")
            rewires.append((iterm.getInst().getName(), iterm.getMTerm().getName(), new_nets[mapped]))

    # Read data: OR the map's bits into each read-hold register's next state while a read is taken
    glue = []
    read_bits = sorted(name for name in tap_nets if name.startswith("u_regs.map_read_data"))
    if read_bits:
        valid = block.findInst(db_name("u_spi.access_valid_reg")).findITerm("Q").getNet()
        write = block.findInst(db_name("u_spi.access_write_reg")).findITerm("Q").getNet()
        glue.append(("sg13g2_nor2b_1", "eco1_read_enable_gate", {"A": write.getName(), "B_N": valid.getName(),
                                                             "Y": "eco1_read_enable"}))
    for net in read_bits:
        bit = int(re.search(r"\[(\d+)\]$", net).group(1))
        hold = block.findInst(db_name(f"u_spi.read_hold[{bit}]_reg"))
        old = hold.findITerm("D").getNet()
        glue.append(("sg13g2_a21o_1", f"eco1_read_data{bit}", {"A1": "eco1_read_enable", "A2": new_nets[tap_nets[net]],
                                                               "B1": old.getName(), "X": f"eco1_read_next{bit}"}))
        rewires.append((hold.getName(), "D", f"eco1_read_next{bit}"))
        places[f"eco1_read_data{bit}"] = center(hold)
    if read_bits:
        places["eco1_read_enable_gate"] = center(block.findInst(db_name("u_spi.access_valid_reg")))

    # Stitch the new registers into the chain link nearest them
    chains = []
    with open(args.chains) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chains.append({"header": line.rstrip("\n"), "flops": []})
            else:
                chains[-1]["flops"].append(words)
    middle = (sum(places[r][0] for r in registers) / len(registers), sum(places[r][1] for r in registers) / len(registers))
    best = None
    for chain_index, chain in enumerate(chains):
        flops = chain["flops"]
        for position in range(len(flops) - 1):
            first, second = flops[position], flops[position + 1]
            if len(first) > 1 or len(second) > 1:
                continue
            before = block.findInst(db_name(first[0]))
            after = block.findInst(db_name(second[0]))
            if before is None or after is None:
                raise PlanError(f"chain flop {first[0]} or {second[0]} is not in the start database")
            if after.findITerm("SCD").getNet() != before.findITerm("Q").getNet():
                continue
            gap = distance(center(before), middle) + distance(center(after), middle)
            if best is None or gap < best[0]:
                best = (gap, chain_index, position, before, after)
    if best is None:
        raise PlanError("no chain link between two rising-edge registers")
    gap, chain_index, position, before, after = best
    order = []
    point = center(before)
    left = set(registers)
    while left:
        nearest = min(sorted(left), key=lambda r: distance(places[r], point))
        order.append(nearest)
        left.remove(nearest)
        point = places[nearest]
    scan_in = {}
    previous = before.findITerm("Q").getNet().getName()
    for register in order:
        scan_in[register] = previous
        previous = new_nets[netlist.resolve(netlist.cells[register][1]["Q"])]
    rewires.append((after.getName(), "SCD", previous))
    chains[chain_index]["flops"][position + 1:position + 1] = [[r] for r in order]
    say(f"chain {chain_index}: {len(order)} registers between {before.getName()} and {after.getName()}")

    # Take the scan enable from the nearest branch of the start's scan-enable tree
    scan_enable_root = None
    for chain in chains:
        for words in chain["flops"]:
            inst = block.findInst(db_name(words[0]))
            if inst is not None and inst.findITerm("SCE") is not None:
                net = inst.findITerm("SCE").getNet()
                while True:
                    driver = net.getFirstOutput()
                    if driver is None or not is_repeater(driver.getInst().getMaster().getName()):
                        break
                    net = [i for i in driver.getInst().getITerms() if i.isInputSignal()][0].getNet()
                scan_enable_root = net
                break
        if scan_enable_root is not None:
            break

    # Write the patch
    dbu = block.getDbUnitsPerMicron()
    lines = ["# ECO 1 patch", "# Generated by flow/eco1/plan.py (make eco1) from the patched netlist and the start database. Do not edit.", ""]
    lines.append("set block [ord::get_db_block]")
    lines.append("set db [ord::get_db]")
    lines.append("proc eco1_net {name} {")
    lines.append("    set net [$::block findNet $name]")
    lines.append("    if {$net eq \"NULL\"} {")
    lines.append("        set net [odb::dbNet_create $::block $name]")
    lines.append("    }")
    lines.append("    return $net")
    lines.append("}")
    lines.append("proc eco1_cell {master name x y} {")
    lines.append("    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]")
    lines.append("    $inst setLocation $x $y")
    lines.append("    $inst setPlacementStatus PLACED")
    lines.append("    return $inst")
    lines.append("}")
    lines.append("proc eco1_connect {inst pin net} {")
    lines.append("    [[$::block findInst $inst] findITerm $pin] connect [eco1_net $net]")
    lines.append("}")
    lines.append("proc eco1_existing {name} {")
    lines.append("    set net [$::block findNet $name]")
    lines.append("    if {$net eq \"NULL\"} {")
    lines.append("        error \"eco1: net $name is not in the start database\"")
    lines.append("    }")
    lines.append("    return $name")
    lines.append("}")
    lines.append("")

    added = []
    connections = []
    for cell in sorted(new_cells):
        master, pins = netlist.cells[cell]
        if cell in registers and master in SCAN_MASTERS:
            master = SCAN_MASTERS[master]
        x, y = places[cell]
        added.append((inst_names[cell], master, x, y))
        for pin, net in sorted(pins.items()):
            net = netlist.resolve(net)
            if net in cuts:
                target = ("start", cuts[net])
            else:
                target = ("new", new_nets[net])
            connections.append((inst_names[cell], pin, target))
        if cell in registers and master.startswith("sg13g2_sdf"):
            connections.append((inst_names[cell], "SCE", ("start", scan_enable_root)))
            if scan_in[cell] in new_nets.values():
                connections.append((inst_names[cell], "SCD", ("new", scan_in[cell])))
            else:
                connections.append((inst_names[cell], "SCD", ("start", block.findNet(scan_in[cell]))))
    for master, name, pins in glue:
        x, y = places[name]
        added.append((name, master, x, y))
        for pin, net in pins.items():
            found = block.findNet(net)
            connections.append((name, pin, ("start", found) if found is not None else ("new", net)))

    # Keep every net within the cells' fanout limit
    # New loads join the nearest branch of a start net's buffer tree that has
    # room. Where more than two new loads share a start net, or a new net has
    # more than the limit, buffers near groups of them take the loads.
    where = {name: (x, y) for name, master, x, y in added}
    masters = {name: master for name, master, x, y in added}

    def direction_of(cell, pin):
        return db.findMaster(masters[cell]).findMTerm(pin).getIoType()

    moved_off = collections.Counter()
    for name, pin, net in rewires:
        inst = block.findInst(name)
        old = inst.findITerm(pin).getNet()
        if old is not None:
            moved_off[old.getName()] += 1
    taken = collections.Counter()
    buffers = [0]

    def is_clock(net_loads):
        return any(connections[index][1] == "CLK" or connections[index][1] == "A" and
                   connections[index][0].startswith("eco1_clock") for index in net_loads)

    def spare(branch):
        return MAX_FANOUT - load_count(branch) + moved_off[branch.getName()] - taken[branch.getName()]

    def nearest_with_room(branches, point):
        choices = []
        for branch in branches:
            if spare(branch) < 1:
                continue
            pins = [pin_location(iterm) for iterm in branch.getITerms()
                    if iterm.isInputSignal() and not is_repeater(iterm.getInst().getMaster().getName())]
            driver = branch.getFirstOutput()
            if driver is not None:
                pins.append(pin_location(driver))
            if pins:
                choices.append((min(distance(pin, point) for pin in pins), branch.getName(), branch))
        if not choices:
            return None
        choices.sort(key=lambda choice: choice[:2])
        taken[choices[0][1]] += 1
        return choices[0][2]

    def groups_of(indices, size):
        indices = sorted(indices, key=lambda index: where[connections[index][0]])
        count = math.ceil(len(indices) / size)
        step = math.ceil(len(indices) / count)
        return [indices[start:start + step] for start in range(0, len(indices), step)]

    def add_buffer(master, group, source):
        name = f"eco1_buffer{buffers[0]}"
        net = f"eco1_buffer_net{buffers[0]}"
        buffers[0] += 1
        points = [where[connections[index][0]] for index in group]
        point = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        added.append((name, master, point[0], point[1]))
        where[name] = point
        masters[name] = master
        connections.append((name, "X", ("new", net)))
        for index in group:
            cell, pin, target = connections[index]
            connections[index] = (cell, pin, ("new", net))
        return name, point

    # New nets over the limit
    for net in sorted({target[1] for _, _, target in connections if target[0] == "new"}):
        loads = [index for index, (cell, pin, target) in enumerate(connections)
                 if target == ("new", net) and direction_of(cell, pin) == "INPUT"]
        if len(loads) <= MAX_FANOUT:
            continue
        master = CLOCK_BUFFER if is_clock(loads) else DATA_BUFFER
        for group in groups_of(loads, MAX_FANOUT - 1):
            name, point = add_buffer(master, group, net)
            connections.append((name, "A", ("new", net)))

    # Start nets
    by_root = collections.defaultdict(list)
    for index, (cell, pin, target) in enumerate(connections):
        if target[0] == "start":
            by_root[target[1].getName()].append(index)
    for root_name, loads in sorted(by_root.items()):
        root = block.findNet(root_name)
        branches = tree_nets(root)
        if len(loads) <= 2:
            for index in loads:
                branch = nearest_with_room(branches, where[connections[index][0]])
                if branch is None:
                    break
                cell, pin, target = connections[index]
                connections[index] = (cell, pin, ("existing", branch.getName()))
            else:
                continue
            loads = [index for index in loads if connections[index][2][0] == "start"]
        master = CLOCK_BUFFER if is_clock(loads) else DATA_BUFFER
        for group in groups_of(loads, MAX_FANOUT - 1):
            name, point = add_buffer(master, group, root_name)
            branch = nearest_with_room(branches, point)
            if branch is None:
                raise PlanError(f"no branch of {root_name} has room for a buffer")
            connections.append((name, "A", ("existing", branch.getName())))
    if buffers[0]:
        say(f"{buffers[0]} buffers keep the fanout within {MAX_FANOUT}")

    lines.append("# New cells")
    for name, master, x, y in added:
        lines.append(f"eco1_cell {master} {tcl_word(name)} {int(x)} {int(y)}")
    lines.append("")
    lines.append("# Their connections")
    for name, pin, (kind, net) in connections:
        if kind == "existing":
            lines.append(f"eco1_connect {tcl_word(name)} {pin} [eco1_existing {tcl_word(net)}]")
        else:
            lines.append(f"eco1_connect {tcl_word(name)} {pin} {tcl_word(net)}")
    lines.append("")
    lines.append("# Pins of the start design moved to new nets")
    for name, pin, net in rewires:
        lines.append(f"eco1_connect {tcl_word(name)} {pin} {tcl_word(net)}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(args.chain_out, "w") as handle:
        handle.write("# Generated by flow/eco1/plan.py (make eco1): the release 1.1 chains with ECO 1's registers\n")
        for chain in chains:
            words = chain["header"].split()
            words[-1] = str(len(chain["flops"]))
            handle.write(" ".join(words) + "\n")
            for flop in chain["flops"]:
                handle.write(" ".join(flop) + "\n")

    with open(args.report, "w") as handle:
        handle.write("ECO 1 patch plan\n")
        handle.write("Generated by flow/eco1/plan.py (make eco1). Do not edit.\n\n")
        handle.write(f"{'new registers':34s} {len(registers):6d}\n")
        handle.write(f"{'new cells from the netlist':34s} {len(new_cells):6d}\n")
        handle.write(f"{'glue cells':34s} {len(glue):6d}\n")
        handle.write(f"{'cells added':34s} {len(added):6d}\n")
        handle.write(f"{'start pins moved to new nets':34s} {len(rewires):6d}\n")
        handle.write(f"{'start nets read by the patch':34s} {len(set(n for _, _, (k, n) in connections if k == 'existing')):6d}\n")
        handle.write(f"\nScan: chain {chain_index}, {len(order)} registers after {before.getName()}, before {after.getName()}\n")
        handle.write("\nStart pins moved\n")
        for name, pin, net in rewires:
            handle.write(f"  {name}/{pin} -> {net}\n")
    # Endpoints whose paths the patch made, for the hold repair
    with open(args.endpoints, "w") as handle:
        for name, master, x, y in added:
            found = db.findMaster(master)
            for mterm in found.getMTerms():
                if mterm.getName() in ("D", "SCD", "GATE", "SCE"):
                    handle.write(f"{name}/{mterm.getName()}\n")
        for name, pin, net in rewires:
            if pin in ("D", "SCD"):
                handle.write(f"{name}/{pin}\n")
    say(f"wrote {args.out}: {len(added)} cells, {len(rewires)} start pins moved")


if __name__ == "__main__":
    try:
        main()
    except PlanError as error:
        print(f"eco1 plan: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
