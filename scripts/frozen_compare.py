#!/usr/bin/env -S openroad -python -exit
"""What revision B must leave as revision A had it. Usage: scripts/frozen_compare.py REV_A.odb REV_B.odb"""
import collections
import os
import sys

import odb

CHANGE_LIMIT = 4.0
SRAM_MASTER = "fakeregfile_64x64"
failed = []


def report(item, passed, details):
    print(f"frozen_compare: {item} {'pass' if passed else 'FAIL'} {details}")
    if not passed:
        failed.append(item)


def first(names, count=5):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


# read_db aborts the whole process on a file that is not a database, so the header is checked first to
# name the bad input. A truncated database still aborts OpenROAD, with a non-zero exit.
def read_block(path):
    if not os.path.isfile(path):
        report("input", False, f"no database '{path}'")
        sys.exit(1)
    with open(path, "rb") as stream:
        if stream.read(8) != b"EHTABDAN":
            report("input", False, f"'{path}' is not an OpenDB database")
            sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        report("input", False, f"'{path}' holds no block")
        sys.exit(1)
    return database, chip.getBlock()


# Group 0 as flow/pins.tcl lists it: request ports 0 to 3, then response channel 0, in bit order
def group_zero():
    names = []
    for port in range(4):
        names += [f"req{port}_valid", f"req{port}_ready"] + [f"req{port}_flit[{bit}]" for bit in range(128)]
    names += ["rsp0_valid", "rsp0_ready"] + [f"rsp0_flit[{bit}]" for bit in range(128)]
    names += ["rsp0_last"] + [f"rsp0_id[{bit}]" for bit in range(5)]
    return names


def um(value, dbu):
    return f"{value / dbu:.10g}"


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def pin_shapes(block):
    return {
        bterm.getName(): sorted(
            (box.getTechLayer().getName(),) + rect(box) for bpin in bterm.getBPins() for box in bpin.getBoxes()
        )
        for bterm in block.getBTerms()
    }


# Special wiring: shapes of each special net, and the make-up of every block via they use
def supply_wiring(block):
    nets = {}
    vias = {}
    for net in block.getNets():
        if not net.isSpecial():
            continue
        shapes = collections.Counter()
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getBlockVia()
                    name = via.getName() if via else box.getTechVia().getName()
                    if via and name not in vias:
                        vias[name] = sorted((part.getTechLayer().getName(),) + rect(part) for part in via.getBoxes())
                    shapes[("via", name) + tuple(box.getViaXY()) + rect(box)] += 1
                else:
                    shapes[("wire", box.getTechLayer().getName()) + rect(box)] += 1
        nets[net.getName()] = shapes
    return nets, vias


def cell_state(block):
    cells = {}
    others = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if kind == "CORE_SPACER":
            continue
        state = (master.getName(), tuple(inst.getLocation()), inst.getOrient())
        (cells if kind == "CORE" else others)[inst.getName()] = state
    return cells, others


def srams(block):
    return {
        inst.getName(): (tuple(inst.getLocation()), inst.getOrient())
        for inst in block.getInsts()
        if inst.getMaster().getName() == SRAM_MASTER
    }


if len(sys.argv) != 3:
    report("input", False, "usage: scripts/frozen_compare.py REV_A.odb REV_B.odb")
    sys.exit(1)
path_a, path_b = sys.argv[1:]
print(f"frozen_compare: revision A {path_a}")
database_a, block_a = read_block(path_a)
print(f"frozen_compare: revision B {path_b}")
database_b, block_b = read_block(path_b)
dbu = block_a.getDbUnitsPerMicron()
if block_b.getDbUnitsPerMicron() != dbu:
    report("input", False, f"database units differ: {dbu} and {block_b.getDbUnitsPerMicron()} per um")
    sys.exit(1)

group = group_zero()
pins_a = pin_shapes(block_a)
pins_b = pin_shapes(block_b)


def supply():
    nets_a, vias_a = supply_wiring(block_a)
    nets_b, vias_b = supply_wiring(block_b)
    if not any(nets_a.values()):
        return False, "revision A has no special wiring to compare"
    problems = []
    if nets_a.keys() != nets_b.keys():
        problems.append(f"special nets only in A: {first(nets_a.keys() - nets_b.keys()) or 'none'}, "
                        f"only in B: {first(nets_b.keys() - nets_a.keys()) or 'none'}")
    same = []
    for name in sorted(nets_a.keys() & nets_b.keys()):
        lost = nets_a[name] - nets_b[name]
        gained = nets_b[name] - nets_a[name]
        if not lost and not gained:
            same.append(name)
        else:
            example = min(lost or gained)
            problems.append(f"{name}: {sum(lost.values())} shapes only in A, {sum(gained.values())} only in B, "
                            f"first {example[0]} {example[1]} at {' '.join(um(value, dbu) for value in example[-4:])}")
    changed_vias = [name for name in vias_a.keys() & vias_b.keys() if vias_a[name] != vias_b[name]]
    if changed_vias:
        problems.append(f"via definitions differ: {first(changed_vias)}")
    if problems:
        return False, "; ".join(problems) + (f"; {first(same)} identical" if same else "")
    shapes = sum(sum(counter.values()) for counter in nets_a.values())
    vias = sum(count for counter in nets_a.values() for key, count in counter.items() if key[0] == "via")
    return True, f"{first(nets_a.keys())}: {shapes} shapes ({vias} vias, {len(vias_a)} via definitions) identical"


def pins():
    others = pins_a.keys() - set(group)
    changed = [name for name in others & pins_b.keys() if pins_a[name] != pins_b[name]]
    missing = others - pins_b.keys()
    extra = pins_b.keys() - pins_a.keys()
    if changed or missing or extra:
        details = [f"{len(changed)} moved or reshaped ({first(changed)})" if changed else "",
                   f"only in A: {first(missing)}" if missing else "",
                   f"only in B: {first(extra)}" if extra else ""]
        return False, "; ".join(detail for detail in details if detail)
    return True, f"{len(others)} pins outside group 0 identical in layer and shape"


def centre_y(shapes):
    return (min(shape[2] for shape in shapes) + max(shape[4] for shape in shapes)) / 2


def group_order():
    missing = [name for name in group if not pins_a.get(name) or not pins_b.get(name)]
    if missing:
        return False, f"{len(missing)} of {len(group)} group 0 pins missing or without a shape ({first(missing)})"
    core = block_b.getCoreArea()
    die = block_b.getDieArea()
    third = core.dy() // 3
    north = core.yMin() + 2 * third
    south = block_a.getCoreArea().yMin() + block_a.getCoreArea().dy() // 3
    problems = []
    outside_south = [name for name in group if centre_y(pins_a[name]) > south]
    if outside_south:
        problems.append(f"{len(outside_south)} not in the south third in A ({first(outside_south)})")
    outside_north = [name for name in group
                     if not north <= centre_y(pins_b[name]) <= core.yMax()
                     or min(shape[1] for shape in pins_b[name]) != die.xMin()]
    if outside_north:
        problems.append(f"{len(outside_north)} not on the west edge in the north third in B ({first(outside_north)})")
    order_a = sorted(group, key=lambda name: centre_y(pins_a[name]))
    order_b = sorted(group, key=lambda name: centre_y(pins_b[name]))
    if order_a != order_b:
        index = next(index for index, (a, b) in enumerate(zip(order_a, order_b)) if a != b)
        problems.append(f"order differs from position {index}: {order_a[index]} in A, {order_b[index]} in B")

    # Shapes that touch another pin on the same layer
    members = set(group)
    by_layer = collections.defaultdict(list)
    for name, shapes in pins_b.items():
        for shape in shapes:
            by_layer[shape[0]].append((name, shape))
    touching = set()
    for name in group:
        for shape in pins_b[name]:
            for other, box in by_layer[shape[0]]:
                if other != name and box[1] <= shape[3] and shape[1] <= box[3] and box[2] <= shape[4] and shape[2] <= box[4]:
                    touching.add(f"{name}/{other}" if other not in members or name < other else f"{other}/{name}")
    if touching:
        problems.append(f"{len(touching)} pairs of pins touch ({first(touching)})")
    if problems:
        return False, "; ".join(problems)
    return True, (f"{len(group)} pins in the north third ({um(centre_y(pins_b[order_b[0]]), dbu)} to "
                  f"{um(centre_y(pins_b[order_b[-1]]), dbu)} um) in revision A's order, none touching another pin")


def sram_places():
    places_a = srams(block_a)
    places_b = srams(block_b)
    if not places_a:
        return False, f"no {SRAM_MASTER} instances in revision A"
    changed = [name for name in places_a.keys() & places_b.keys() if places_a[name] != places_b[name]]
    missing = places_a.keys() - places_b.keys()
    extra = places_b.keys() - places_a.keys()
    if changed or missing or extra:
        details = [f"{name} at {um(places_a[name][0][0], dbu)} {um(places_a[name][0][1], dbu)} "
                   f"{places_a[name][1]} in A, {um(places_b[name][0][0], dbu)} {um(places_b[name][0][1], dbu)} "
                   f"{places_b[name][1]} in B" for name in sorted(changed)[:3]]
        if missing:
            details.append(f"only in A: {first(missing)}")
        if extra:
            details.append(f"only in B: {first(extra)}")
        return False, f"{len(changed) + len(missing) + len(extra)} of {len(places_a)} differ: " + "; ".join(details)
    return True, f"{len(places_a)} {SRAM_MASTER} instances in place and orientation"


def outline():
    same = True
    boxes = []
    for label, box_a, box_b in (("die", block_a.getDieArea(), block_b.getDieArea()),
                                ("core", block_a.getCoreArea(), block_b.getCoreArea())):
        text = f"{label} {' '.join(um(value, dbu) for value in rect(box_a))}"
        if rect(box_a) != rect(box_b):
            same = False
            text += f" in A, {' '.join(um(value, dbu) for value in rect(box_b))} in B"
        boxes.append(text)
    return same, ("identical, " if same else "") + ", ".join(boxes)


def cells():
    cells_a, others_a = cell_state(block_a)
    cells_b, others_b = cell_state(block_b)
    if not cells_a:
        return False, "no standard cells in revision A"
    added = [name for name in cells_b if name not in cells_a and name not in others_a]
    removed = [name for name in cells_a if name not in cells_b and name not in others_b]
    resized = moved = changed = 0
    for name in cells_a.keys() & cells_b.keys():
        master_a, *place_a = cells_a[name]
        master_b, *place_b = cells_b[name]
        resized += master_a != master_b
        moved += place_a != place_b
        changed += master_a != master_b or place_a != place_b
    changed += len(added)
    share = 100.0 * changed / len(cells_a)
    others = sum(1 for name in others_a.keys() & others_b.keys() if others_a[name] != others_b[name])
    others += len(others_a.keys() ^ others_b.keys())
    details = (f"{changed} of {len(cells_a)} standard cells changed ({share:.2f}%, limit {CHANGE_LIMIT:g}%): "
               f"{len(added)} added, {resized} resized, {moved} moved; {len(removed)} removed"
               + (f" ({first(removed)})" if removed else "")
               + f"; {others} other cells (taps, ties, SRAMs) changed, added or removed")
    # The change order allows cells to be added, resized or moved, never removed
    return share <= CHANGE_LIMIT and not removed, details


for item, check in (("supply", supply), ("pins", pins), ("group0", group_order), ("sram", sram_places),
                    ("outline", outline), ("cells", cells)):
    try:
        passed, details = check()
    except Exception as error:
        passed, details = False, f"check stopped: {type(error).__name__}: {error}"
    report(item, passed, details)

print(f"frozen_compare: result {'FAIL ' + ' '.join(failed) if failed else 'pass'}")
sys.exit(1 if failed else 0)
