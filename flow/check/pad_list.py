# Pad list and QFN bonding

import argparse
import os
import re
import sys

import odb

# Leads are numbered counter-clockwise seen from the top, lead 1 at the top of
# the west side, and pads are ordered along each side in the same direction.
SIDES = ("west", "south", "east", "north")
LEADS_PER_SIDE = 16
TOLERANCE = 0.01

SUPPLY_CELLS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "VDDIO",
    "sg13g2_IOPadIOVss": "VSSIO",
}
ANALOG_CELL = "sg13g2_IOPadAnalog"
PAD_PREFIX = "sg13g2_IOPad"
BOND_PREFIX = "IO_BOND_"
FUNCTIONS = ("Signal", "VDD", "VSS", "VDDIO", "VSSIO", "AVDD", "AVSS")
GENERATOR = "flow/check/pad_list.py"

LIST_COLUMNS = ["Lead", "Side", "Order", "Instance", "Cell", "Signal", "Net", "Pad x", "Pad y", "Bond x", "Bond y"]
COUNT_COLUMNS = ["Function", "Pads"]


class PadListError(Exception):
    pass


def say(text):
    print(f"pad list: {text}", flush=True)


def read_block(path):
    if not os.path.isfile(path):
        raise PadListError(f"database {path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise PadListError(f"database {path} holds no block")
    block = db.getChip().getBlock()
    say(f"read {path}: block {block.getName()}")
    return block


def centre(block, box):
    dbu = block.getDbUnitsPerMicron()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def pin_net(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        return None
    return iterm.getNet().getName()


def assign_leads(positions, pitch):
    """Leads for pads at the given distances along a side, in order, at the least total distance."""
    count = len(positions)
    if count > LEADS_PER_SIDE:
        raise PadListError(f"{count} pads on a side of {LEADS_PER_SIDE} leads")
    leads = [(index + 0.5) * pitch for index in range(LEADS_PER_SIDE)]

    # Fill the cost table, pad by pad
    infinity = float("inf")
    cost = [[infinity] * LEADS_PER_SIDE for _ in range(count)]
    came = [[-1] * LEADS_PER_SIDE for _ in range(count)]
    for lead in range(LEADS_PER_SIDE):
        cost[0][lead] = abs(positions[0] - leads[lead])
    for pad in range(1, count):
        best, best_lead = infinity, -1
        for lead in range(pad, LEADS_PER_SIDE):
            if cost[pad - 1][lead - 1] < best:
                best, best_lead = cost[pad - 1][lead - 1], lead - 1
            cost[pad][lead] = best + abs(positions[pad] - leads[lead])
            came[pad][lead] = best_lead

    # Trace back from the cheapest last lead
    last = min(range(count - 1, LEADS_PER_SIDE), key=lambda lead: cost[count - 1][lead])
    chosen = [last]
    for pad in range(count - 1, 0, -1):
        chosen.append(came[pad][chosen[-1]])
    return chosen[::-1]


def pads_of(block):
    """Every pad of the block with its side, order, centres and lead."""
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    x0, y0, x1, y1 = die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu
    length = {"west": y1 - y0, "south": x1 - x0, "east": y1 - y0, "north": x1 - x0}

    # Collect pads and their bond pads
    sides = {side: [] for side in SIDES}
    for inst in block.getInsts():
        cell = inst.getMaster().getName()
        if not cell.startswith(PAD_PREFIX):
            continue
        name = inst.getName()
        if not inst.isPlaced():
            raise PadListError(f"pad {name} is not placed")
        bond = block.findInst(BOND_PREFIX + name)
        if bond is None:
            raise PadListError(f"pad {name} has no bond pad {BOND_PREFIX + name}")
        net = pin_net(bond, "pad")
        if net is None:
            raise PadListError(f"bond pad {bond.getName()} is on no net")
        if cell in SUPPLY_CELLS:
            signal = SUPPLY_CELLS[cell]
        elif cell == ANALOG_CELL:
            signal = net.upper()
        else:
            signal = pin_net(inst, "pad")
            if signal is None:
                raise PadListError(f"signal pad {name} has no net on its pad pin")
        pad_centre = centre(block, inst.getBBox())
        distances = {"west": pad_centre[0] - x0, "east": x1 - pad_centre[0],
                     "south": pad_centre[1] - y0, "north": y1 - pad_centre[1]}
        side = min(distances, key=distances.get)
        along = {"west": y1 - pad_centre[1], "south": pad_centre[0] - x0,
                 "east": pad_centre[1] - y0, "north": x1 - pad_centre[0]}[side]
        sides[side].append({"instance": name, "cell": cell, "signal": signal, "net": net, "side": side,
                            "along": along, "pad": pad_centre, "bond": centre(block, bond.getBBox())})

    # Order each side and bond it
    pads = []
    for number, side in enumerate(SIDES):
        row = sorted(sides[side], key=lambda pad: pad["along"])
        if not row:
            raise PadListError(f"no pad on the {side} side")
        leads = assign_leads([pad["along"] for pad in row], length[side] / LEADS_PER_SIDE)
        for order, (pad, lead) in enumerate(zip(row, leads), start=1):
            pad["order"] = order
            pad["lead"] = number * LEADS_PER_SIDE + lead + 1
            pads.append(pad)
    return pads


def function_of(pad):
    return pad["signal"] if pad["cell"] in SUPPLY_CELLS or pad["cell"] == ANALOG_CELL else "Signal"


def counts_of(pads):
    counts = {function: 0 for function in FUNCTIONS}
    for pad in pads:
        counts[function_of(pad)] += 1
    counts["NC leads"] = len(SIDES) * LEADS_PER_SIDE - len(pads)
    return counts


def side_of_lead(lead):
    return SIDES[(lead - 1) // LEADS_PER_SIDE]


def simple_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(text.ljust(width) for text, width in zip(rows[0], widths)).rstrip(), border]
    for row in rows[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(border)
    return lines


def write_list(pads, path, database, commit):
    by_lead = {pad["lead"]: pad for pad in pads}
    rows = [LIST_COLUMNS]
    for lead in range(1, len(SIDES) * LEADS_PER_SIDE + 1):
        pad = by_lead.get(lead)
        if pad is None:
            rows.append([str(lead), side_of_lead(lead), "", "", "", "NC", "", "", "", "", ""])
            continue
        rows.append([str(lead), pad["side"], str(pad["order"]), pad["instance"], pad["cell"], pad["signal"],
                     pad["net"], f"{pad['pad'][0]:.3f}", f"{pad['pad'][1]:.3f}",
                     f"{pad['bond'][0]:.3f}", f"{pad['bond'][1]:.3f}"])
    counts = counts_of(pads)
    count_rows = [COUNT_COLUMNS] + [[name, str(value)] for name, value in counts.items()]

    lines = [f".. Generated by {GENERATOR} from {database} (commit {commit}). Regenerate it with make pad-list.",
             "",
             "Leads are numbered counter-clockwise seen from the top, lead 1 at the top of the west side, and",
             "the order of pads along a side is counted in the same direction. Centres are die coordinates in um.",
             ""]
    lines += simple_table(count_rows)
    lines += [""]
    lines += simple_table(rows)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"wrote {path}: {len(pads)} pads on {len(pads) + counts['NC leads']} leads, "
        + ", ".join(f"{value} {name}" for name, value in counts.items()))


def parse_tables(lines, where):
    """Simple reStructuredText tables in the lines, each a header and rows of cell texts."""
    tables = []
    index = 0
    while index < len(lines):
        if not re.fullmatch(r"=+( +=+)*", lines[index].rstrip()):
            index += 1
            continue
        border = lines[index].rstrip()
        spans = [(match.start(), match.end()) for match in re.finditer(r"=+", border)]
        starts = [start for start, _ in spans]
        sections = [[]]
        index += 1
        while len(sections) < 3:
            if index >= len(lines):
                raise PadListError(f"{where}: a table is not closed at line {index}")
            line = lines[index].rstrip()
            index += 1
            if line == border:
                sections.append([])
                continue
            if not line.strip():
                continue
            for (start, end), next_start in zip(spans, starts[1:]):
                if line[end:next_start].strip():
                    raise PadListError(f"{where}: line {index} has text between columns: {line.strip()}")
            cells = [line[start:next_start].strip() for start, next_start in zip(starts, starts[1:] + [None])]
            if not cells[0] and sections[-1]:
                previous = sections[-1][-1]
                sections[-1][-1] = [f"{old} {new}".strip() for old, new in zip(previous, cells)]
            elif not cells[0]:
                raise PadListError(f"{where}: line {index} continues no row")
            else:
                sections[-1].append(cells)
        header, rows = sections[0], sections[1]
        if len(header) != 1:
            raise PadListError(f"{where}: a table before line {index} has {len(header)} header rows")
        tables.append((header[0], rows))
    return tables


def find_table(tables, first_columns, where):
    for header, rows in tables:
        if header[:len(first_columns)] == first_columns:
            return header, rows
    raise PadListError(f"{where}: no table with columns {', '.join(first_columns)}")


def read_list(path):
    if not os.path.isfile(path):
        raise PadListError(f"pad list {path} is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith(f".. Generated by {GENERATOR}"):
        raise PadListError(f"{path} does not begin with the generator's line")
    tables = parse_tables(lines, path)
    header, rows = find_table(tables, LIST_COLUMNS, path)
    if header != LIST_COLUMNS:
        raise PadListError(f"{path}: pad table columns {header}")
    pads, nc = {}, []
    for row in rows:
        if not row[0].isdigit():
            raise PadListError(f"{path}: lead {row[0]!r} is not a number")
        lead = int(row[0])
        if row[5] == "NC" and not row[3]:
            nc.append(lead)
            continue
        if row[3] in pads:
            raise PadListError(f"{path}: pad {row[3]} is listed twice")
        try:
            pads[row[3]] = {"lead": lead, "side": row[1], "order": int(row[2]), "instance": row[3],
                            "cell": row[4], "signal": row[5], "net": row[6],
                            "pad": (float(row[7]), float(row[8])), "bond": (float(row[9]), float(row[10]))}
        except ValueError:
            raise PadListError(f"{path}: lead {lead} row does not parse: {' '.join(row)}")
    header, rows = find_table(tables, COUNT_COLUMNS, path)
    try:
        counts = {row[0]: int(row[1]) for row in rows}
    except ValueError:
        raise PadListError(f"{path}: count table does not parse")
    say(f"read {path}: {len(pads)} pads, {len(nc)} NC leads")
    return pads, nc, counts


def compare_list(pads, path):
    """Differences between the database's pads and a committed list, one line each."""
    listed, nc, counts = read_list(path)
    problems = []
    found = {pad["instance"]: pad for pad in pads}
    for name in sorted(set(listed) - set(found)):
        problems.append(f"pad {name} is listed but not in the database")
    for name in sorted(set(found) - set(listed)):
        problems.append(f"pad {name} is in the database but not listed")
    for name in sorted(set(found) & set(listed)):
        pad, entry = found[name], listed[name]
        for key in ("cell", "side", "order", "lead", "signal", "net"):
            if pad[key] != entry[key]:
                problems.append(f"pad {name} moved: {key} {entry[key]} in the list, {pad[key]} in the database")
        for key in ("pad", "bond"):
            if any(abs(a - b) > TOLERANCE for a, b in zip(pad[key], entry[key])):
                problems.append(f"pad {name} moved: {key} centre ({entry[key][0]:.3f}, {entry[key][1]:.3f}) "
                                f"in the list, ({pad[key][0]:.3f}, {pad[key][1]:.3f}) in the database")
    used = {pad["lead"] for pad in pads}
    unbonded = [lead for lead in range(1, len(SIDES) * LEADS_PER_SIDE + 1) if lead not in used]
    if unbonded != sorted(nc):
        problems.append(f"NC leads {sorted(nc)} in the list, {unbonded} from the database")
    if counts != counts_of(pads):
        problems.append(f"counts {counts} in the list, {counts_of(pads)} from the database")
    return problems


def expand(text, where):
    """Pad names from a comma-separated list, a bus range taken in its written order."""
    names = []
    for word in [word.strip() for word in text.split(",")]:
        bus = re.fullmatch(r"([A-Z_]+)\[(\d+):(\d+)\]", word)
        if bus:
            first, last = int(bus.group(2)), int(bus.group(3))
            step = 1 if last >= first else -1
            names += [f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step)]
        elif re.fullmatch(r"[A-Z_]+(\[\d+\])?", word):
            names.append(word)
        else:
            raise PadListError(f"{where}: {word!r} is not a pad name")
    return names


def compare_spec(pads, path):
    """Differences between the database's pads and the specification's Pads tables."""
    if not os.path.isfile(path):
        raise PadListError(f"specification {path} is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()

    # Cut out the Pads section
    heading = re.compile(r"-{3,}|={3,}")
    start = next((index for index in range(len(lines) - 1)
                  if lines[index] == "Pads" and re.fullmatch(r"-{4,}", lines[index + 1])), None)
    if start is None:
        raise PadListError(f"{path} has no Pads section")
    end = next((index for index in range(start + 2, len(lines) - 1)
                if lines[index].strip() and heading.fullmatch(lines[index + 1])
                and len(lines[index + 1]) >= len(lines[index].rstrip())), len(lines))
    where = f"{path}, Pads"
    tables = parse_tables(lines[start + 2:end], where)
    problems = []

    # Sides: leads, counts and order
    header, rows = find_table(tables, ["Side", "Leads", "Pads"], where)
    if len(header) != 4:
        raise PadListError(f"{where}: side table has columns {header}")
    seen = set()
    for side, leads, count, order in rows:
        if side not in SIDES:
            raise PadListError(f"{where}: {side!r} is not a side")
        seen.add(side)
        first = SIDES.index(side) * LEADS_PER_SIDE + 1
        match = re.fullmatch(r"(\d+) to (\d+)", leads)
        if not match or not count.isdigit():
            raise PadListError(f"{where}: the {side} row does not parse")
        on_side = [pad for pad in pads if pad["side"] == side]
        if (int(match.group(1)), int(match.group(2))) != (first, first + LEADS_PER_SIDE - 1):
            problems.append(f"specification: {side} leads {leads}, counted {first} to {first + LEADS_PER_SIDE - 1}")
        if int(count) != len(on_side):
            problems.append(f"specification: {side} has {count} pads, the database {len(on_side)}")
        written = expand(order, where)
        placed = [pad["signal"] for pad in sorted(on_side, key=lambda pad: pad["order"])]
        if written != placed:
            at = next((index for index, (a, b) in enumerate(zip(written, placed)) if a != b),
                      min(len(written), len(placed)))
            problems.append(f"specification: {side} order differs at pad {at + 1}: "
                            f"{written[at:at + 3]} written, {placed[at:at + 3]} in the database")
    if seen != set(SIDES):
        problems.append(f"specification: sides {sorted(seen)} in the side table")

    # Cells and their pads
    header, rows = find_table(tables, ["Cell", "Pads", "Count"], where)
    if len(header) != 3:
        raise PadListError(f"{where}: cell table has columns {header}")
    cells = {}
    for cell, names, count in rows:
        if not count.isdigit():
            raise PadListError(f"{where}: the {cell} row does not parse")
        cells[cell] = (expand(names, where), int(count))
    for cell in sorted({pad["cell"] for pad in pads} | set(cells)):
        used = [pad["signal"] for pad in pads if pad["cell"] == cell]
        names, count = cells.get(cell, ([], 0))
        if count != len(used):
            problems.append(f"specification: {count} {cell}, the database {len(used)}")
        if sorted(set(names)) != sorted(set(used)):
            problems.append(f"specification: {cell} for {sorted(set(names))}, the database {sorted(set(used))}")
    say(f"read {path}: {len(seen)} sides and {len(cells)} cells in the Pads section")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Pad list and QFN bonding of a chip database")
    parser.add_argument("database")
    parser.add_argument("--out", help="write the pad list here")
    parser.add_argument("--commit", help="commit that built the database, for the list's first line")
    parser.add_argument("--check", metavar="FILE", help="compare the database with this pad list")
    parser.add_argument("--spec", help="also compare with the Pads section of this specification")
    args = parser.parse_args()
    if bool(args.out) == bool(args.check):
        raise PadListError("give exactly one of --out and --check")
    if args.out and not args.commit:
        raise PadListError("--out needs --commit")

    pads = pads_of(read_block(args.database))
    counts = counts_of(pads)
    say(f"{len(pads)} pads: " + ", ".join(f"{side} {sum(pad['side'] == side for pad in pads)}" for side in SIDES))

    if args.out:
        write_list(pads, args.out, args.database, args.commit)
        return

    problems = compare_list(pads, args.check)
    if args.spec:
        problems += compare_spec(pads, args.spec)
    for problem in problems:
        say(f"FAIL: {problem}")
    if problems:
        print(f"PAD LIST FAIL: {len(problems)} difference{'' if len(problems) == 1 else 's'}")
        sys.exit(1)
    print(f"PAD LIST PASS: {len(pads)} pads and {counts['NC leads']} NC leads as listed"
          + (", sides and cells as specified" if args.spec else ""))


if __name__ == "__main__":
    try:
        main()
    except PadListError as error:
        print(f"PAD LIST FAIL: {error}")
        sys.exit(1)
    except (AttributeError, IndexError, KeyError, TypeError, ValueError) as error:
        print(f"PAD LIST FAIL: stopped on {type(error).__name__}: {error}")
        sys.exit(1)
