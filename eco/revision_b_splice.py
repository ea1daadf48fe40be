# Wires of revision B's changed nets from the scratch session into the ECO database
# Retired with the scratch route: outside the build and CI, it runs with the flow of commit
# c517585 (Revision B ECO, "The route as it stands").
import hashlib
import os
import sys
import time

import odb

flow_dir = os.environ.get("FLOW_DIR", "build/flow")
reports = os.path.join(flow_dir, "reports")
started = time.time()


def load(name):
    database = odb.dbDatabase.create()
    odb.read_db(database, os.path.join(flow_dir, name))
    return database


target = load("revision_b.odb")
scratch = load("revision_b_held.odb")
block = target.getChip().getBlock()
tech = target.getTech()
scratch_block = scratch.getChip().getBlock()

with open(os.path.join(flow_dir, "revision_b_changed_nets.txt")) as listing:
    changed = listing.read().split()
with open(os.path.join(flow_dir, "revision_b_released_nets.txt")) as listing:
    released = listing.read().split()


def wire_signature(wire, junctions=True):
    """The wire's encoding, layers and vias by name, so that two databases compare. Junction numbers
    are left out between databases, since the copy drops terminal entries and renumbers, and so is
    the difference between FIXED and ROUTED, since the copy routes a wire that a later round of the
    scratch route held fixed."""
    digest = hashlib.sha1()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        item = [opcode]
        if opcode in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            kind = decoder.getWireType()
            item += [decoder.getLayer().getName(), "ROUTED" if kind == "FIXED" and not junctions else kind]
        if opcode in (decoder.ITERM, decoder.BTERM) and not junctions:
            opcode = decoder.next()
            continue
        if opcode in (decoder.JUNCTION, decoder.SHORT) and junctions:
            item.append(decoder.getJunctionValue())
        if opcode == decoder.POINT:
            item += decoder.getPoint()
        if opcode == decoder.POINT_EXT:
            item += decoder.getPoint_ext()
        if opcode == decoder.TECH_VIA:
            item.append(decoder.getTechVia().getName())
        if opcode == decoder.VIA:
            item.append(decoder.getVia().getName())
        if opcode == decoder.RULE:
            rule = decoder.getRule()
            item += [rule.getNonDefaultRule().getName(), rule.getLayer().getName()]
        if opcode == decoder.RECT:
            index = decoder.getJunctionId()
            item += [wire.getData(index + offset) for offset in range(4)]
        digest.update(repr(item).encode())
        opcode = decoder.next()
    return digest.hexdigest()


def block_via(via):
    """The scratch session's generated via, made again in the target block under its own name"""
    found = block.findVia(via.getName())
    if found is not None:
        return found
    copy = odb.dbVia_create(block, via.getName())
    if via.hasParams():
        copy.setViaParams(via.getViaParams())
    else:
        for box in via.getBoxes():
            layer = tech.findLayer(box.getTechLayer().getName())
            odb.dbBox_create(copy, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return copy


def target_rule(rule, layer):
    """The layer rule of the same non-default rule in the target database (the clock tree's root
    nets are routed with one)"""
    name = rule.getNonDefaultRule().getName()
    found = block.findNonDefaultRule(name) or tech.findNonDefaultRule(name)
    layer_rule = found.getLayerRule(layer) if found is not None else None
    if layer_rule is None:
        sys.exit(f"revision_b_splice: rule {name} on {layer.getName()} missing from the target")
    return layer_rule


def copy_wire(source, net):
    """Decode the scratch wire and encode it again on the target net, junctions renumbered"""
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    junctions = {}
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        index = decoder.getJunctionId()
        if opcode in (decoder.PATH, decoder.JUNCTION, decoder.SHORT):
            layer = tech.findLayer(decoder.getLayer().getName())
            kind = "ROUTED" if decoder.getWireType() == "FIXED" else decoder.getWireType()
            junction = decoder.getJunctionValue() if opcode != decoder.PATH else None
            rule = None
            if decoder.peek() == decoder.RULE:
                decoder.next()
                rule = target_rule(decoder.getRule(), layer)
            arguments = [kind] if rule is None else [kind, rule]
            if opcode == decoder.PATH:
                encoder.newPath(layer, *arguments)
            elif opcode == decoder.JUNCTION:
                encoder.newPath(junctions[junction], *arguments)
            else:
                encoder.newPathShort(junctions[junction], layer, *arguments)
        elif opcode == decoder.POINT:
            x, y = decoder.getPoint()
            junctions[index] = encoder.addPoint(x, y)
        elif opcode == decoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[index] = encoder.addPoint(x, y, extension)
        elif opcode == decoder.TECH_VIA:
            junctions[index] = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif opcode == decoder.VIA:
            junctions[index] = encoder.addVia(block_via(decoder.getVia()))
        elif opcode == decoder.RECT:
            encoder.addRect(*(source.getData(index + offset) for offset in range(4)))
        elif opcode in (decoder.ITERM, decoder.BTERM):
            pass
        else:
            sys.exit(f"revision_b_splice: opcode {opcode} on {net.getName()} not handled")
        opcode = decoder.next()
    encoder.end()


# Every other net's wire before the splice. A net that the scratch route released keeps revision A's
# wire here until its new one is copied.
changed_set = set(changed) | set(released)
before = {}
for net in block.getNets():
    if not net.isSpecial() and net.getName() not in changed_set and net.getWire() is not None:
        before[net.getName()] = wire_signature(net.getWire())

# The splice, each copy checked against its source
copied = 0
for name in changed + released:
    net = block.findNet(name)
    source = scratch_block.findNet(name)
    if net is None or source is None:
        sys.exit(f"revision_b_splice: {name} missing from a database")
    if name in released:
        if net.getWire() is None:
            sys.exit(f"revision_b_splice: released net {name} has no wire of revision A")
        odb.dbWire_destroy(net.getWire())
    if net.getWire() is not None:
        sys.exit(f"revision_b_splice: {name} already has a wire")
    if source.getWire() is None:
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            sys.exit(f"revision_b_splice: {name} has no wire in the scratch session")
        continue
    copy_wire(source.getWire(), net)
    if wire_signature(net.getWire(), False) != wire_signature(source.getWire(), False):
        sys.exit(f"revision_b_splice: {name} differs from its source after the copy")
    copied += 1

# Every other net's wire after it
lost = [name for name in before if block.findNet(name).getWire() is None]
altered = [name for name in before if name not in lost
           and wire_signature(block.findNet(name).getWire()) != before[name]]
summary = [
    f"splice: {copied} wires copied of {len(changed)} changed nets and {len(released)} released by the scratch route",
    f"splice: {len(before)} other nets with wires, {len(lost)} lost and {len(altered)} altered",
    f"splice: run time {(time.time() - started) / 60:.1f} min",
]
with open(os.path.join(reports, "revision_b_splice_summary.rpt"), "w") as report:
    report.write("\n".join(summary) + "\n")
print("\n".join(f"revision_b_splice: {line}" for line in summary))
if lost or altered:
    sys.exit(f"revision_b_splice: wires lost {lost[:10]} or altered {altered[:10]}")
odb.write_db(target, os.path.join(flow_dir, "revision_b_route.odb"))
