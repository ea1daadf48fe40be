# Revision B's changed nets routed in a scratch session, every other net held as fixed wiring
# Retired with the scratch route: outside the build and CI, it runs with the flow of commit
# c517585 (Revision B ECO, "The route as it stands").
import bisect
import glob
import json
import os
import re
import subprocess
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import revision_b_overlaps

flow_dir = os.environ.get("FLOW_DIR", "build/flow")
reports = os.path.join(flow_dir, "reports")
platform = "/opt/orfs/flow/platforms/asap7"
threads = int(os.environ.get("FLOW_THREADS", "8"))
started = time.time()

# Each round of the router runs in a process of its own: in a second detailed_route of one session the
# router kept the first round's pin access, which has none for the ports and SRAM pins of nets that were
# held in the first round (DRT-0216, then DRT-0218 in the release run's route). The first round reads
# the export's DEF; a later round reads the DEF that the round before it wrote, with the released nets'
# guides from its listing. The detailed router crashed on a database read back from .odb, hence the DEF.
round_number = int(os.environ.get("REVISION_B_ROUND", "1"))
last_round = 6
if not 1 <= round_number <= last_round:
    sys.exit(f"revision_b_held: no round {round_number}")
round_def = os.path.join(flow_dir, "revision_b_held.def" if round_number == 1 else f"revision_b_round{round_number - 1}.def")
released_listing = os.path.join(flow_dir, "revision_b_released.json")
with open(os.path.join(flow_dir, "revision_b_changed_nets.txt")) as listing:
    changed = set(listing.read().split())

# Held nets keep their wires as FIXED regular wiring, which the router neither rips up nor changes.
# They were special wiring at first, but the router checks no corner spacing against special wiring
# (the routing check then found 1,066 corner-to-corner misses on M2 to M4 beside held wires), and it
# does against fixed regular wiring. The first round marks the unchanged nets in the export's DEF. A
# later round marks every net with a wire, those routed by the rounds before it too, since a routed
# wire read back from DEF ends where that session's access point was and the router stops on a pin
# whose access point differs in the new session (DRT-1231 in the second round of run 17).
fixed_def = os.path.join(flow_dir, f"revision_b_fixed{'' if round_number == 1 else round_number}.def")
marked = 0
with open(round_def) as source, open(fixed_def, "w") as target:
    section = False
    name = None
    for line in source:
        if line.startswith("NETS "):
            section = True
        elif line.startswith("END NETS"):
            section = False
        elif section and line.startswith("    - "):
            name = line.split()[1].replace("\\", "")
        elif section and "+ ROUTED " in line and (round_number > 1 or name not in changed):
            line = line.replace("+ ROUTED ", "+ FIXED ")
            marked += 1
        target.write(line)
print(f"revision_b_held: {marked} held wires marked FIXED in {os.path.basename(fixed_def)}")
round_def = fixed_def
tech = Tech()
tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
for name in ("asap7sc7p5t_28_L_1x_220121a", "asap7sc7p5t_28_SL_1x_220121a", "fakeregfile_64x64"):
    tech.readLef(f"{platform}/lef/{name}.lef")
design = Design(tech)
design.readDef(round_def)
block = design.getBlock()
design.evalTclString(f"set_thread_count {threads}")


def wire_boxes(wire):
    """Segments and vias from the path iterator, and the patches that it skips"""
    segments = []
    vias = []
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                x, y = box.getViaXY()
                vias.append((via, x, y))
            else:
                segments.append((box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # Patches are offsets from the last point, on the current layer
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    x = y = 0
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode == decoder.POINT:
            x, y = decoder.getPoint()
        elif opcode == decoder.POINT_EXT:
            x, y = decoder.getPoint_ext()[:2]
        elif opcode in (decoder.VIA, decoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == decoder.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer == bottom else bottom
        elif opcode == decoder.RECT:
            index = decoder.getJunctionId()
            dx1, dy1, dx2, dy2 = (wire.getData(index + offset) for offset in range(4))
            segments.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
        opcode = decoder.next()
    return segments, vias


# Held nets: every net with a wire, each checked to be FIXED, since the router would rip up a routed
# one. In the first round no changed net has a wire yet.
released = {}
if round_number > 1:
    with open(released_listing) as listing:
        released = json.load(listing)
held_nets = set()
loose = []
for net in block.getNets():
    if net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    if round_number == 1 and net.getName() in changed:
        sys.exit(f"revision_b_held: changed net {net.getName()} has a wire in the export")
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    decoder.next()
    if decoder.getWireType() != "FIXED":
        loose.append(net.getName())
    held_nets.add(net.getName())
if loose:
    sys.exit(f"revision_b_held: {len(loose)} held nets not FIXED: {loose[:10]}")
missing = [name for name in changed if block.findNet(name) is None]
if missing:
    sys.exit(f"revision_b_held: changed nets not in the DEF: {missing[:10]}")
to_route = sorted((changed | set(released)) - held_nets)
print(f"revision_b_held: round {round_number} from {os.path.basename(round_def)}, {len(held_nets)} nets held, "
      f"{len(to_route)} changed or released nets to route")

# Guides of the changed nets from the incremental global route, then the router at the flow's layers.
# A later round keeps the guides of the changed nets that it routes and drops those of the held ones.
# A released net gets guides over its old wire below instead.
guide_file = os.path.join(flow_dir, "revision_b_changed.guide")
if round_number > 1:
    wanted = set(to_route) - set(released)
    guide_file = os.path.join(flow_dir, f"revision_b_round{round_number}.guide")
    kept = set()
    with open(os.path.join(flow_dir, "revision_b_changed.guide")) as source, open(guide_file, "w") as target:
        keep = False
        for line in source:
            if line.strip() and not re.match(r"[(0-9)]", line):
                keep = line.strip() in wanted
                if keep:
                    kept.add(line.strip())
            if keep:
                target.write(line)
    if kept != wanted:
        sys.exit(f"revision_b_held: changed nets to route without guides: {sorted(wanted - kept)[:10]}")
design.evalTclString(f"read_guides {guide_file}")
design.evalTclString("set_routing_layers -signal M2-M7 -clock M4-M7")
grid = block.getGCellGrid()
grid_x = sorted(grid.getGridX())
grid_y = sorted(grid.getGridY())
die = block.getDieArea()


def gcell_span(low, high, lines, end):
    start = lines[max(bisect.bisect_right(lines, low) - 1, 0)]
    index = bisect.bisect_right(lines, high)
    return start, lines[index] if index < len(lines) else end


def pin_shapes(net):
    shapes = []
    for iterm in net.getITerms():
        for layer, box in iterm.getGeometries():
            shapes.append((layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


# The router wants each pin's own shape under a guide on its layer (DRT-0215, DRT-0216), which
# the old wire alone does not always give at a port or an SRAM pin
def guide_boxes(net):
    """One guide a layer over each gcell that the net's held wire or one of its pins crosses, marked
    as connected to the terminal where it covers a pin shape on its layer"""
    segments, vias = wire_boxes(net.getWire())
    boxes = set()
    for layer, x0, y0, x1, y1 in segments + pin_shapes(net):
        # A guide on a cut layer stops the router (DRT-0229, split_indices is empty on V1)
        if layer.getType() != "ROUTING":
            continue
        boxes.add((layer.getName(), *gcell_span(x0, x1, grid_x, die.xMax()), *gcell_span(y0, y1, grid_y, die.yMax())))
    for via, x, y in vias:
        for layer in (via.getBottomLayer(), via.getTopLayer()):
            boxes.add((layer.getName(), *gcell_span(x, x, grid_x, die.xMax()), *gcell_span(y, y, grid_y, die.yMax())))
    pins = [(layer.getName(), x0, y0, x1, y1) for layer, x0, y0, x1, y1 in pin_shapes(net) if layer.getType() == "ROUTING"]
    guides = []
    for name, x0, x1, y0, y1 in sorted(boxes):
        connected = any(pin[0] == name and pin[1] < x1 and pin[3] > x0 and pin[2] < y1 and pin[4] > y0 for pin in pins)
        guides.append([name, x0, y0, x1, y1, connected])
    return guides


def create_guides(net, guides):
    for name, x0, y0, x1, y1, connected in guides:
        layer = block.getTech().findLayer(name)
        guide = odb.dbGuide_create(net, layer, layer, odb.Rect(x0, y0, x1, y1), False)
        if connected:
            guide.setIsConnectedToTerm(True)


# Nets released by the round before this one: guides over their old wire and pins. Those released
# earlier were routed since and are held now.
for name, guides in released.items():
    net = block.findNet(name)
    if net is None or net.isSpecial():
        sys.exit(f"revision_b_held: released net {name} is not a signal net in {os.path.basename(round_def)}")
    if name in to_route:
        create_guides(net, guides)


def nets_in_markers(report, nets):
    names = set()
    with open(report) as markers:
        for line in markers:
            if line.strip().startswith("srcs:"):
                for source in line.split()[1:]:
                    kind, _, name = source.partition(":")
                    if kind == "net" and name in nets:
                        names.add(name)
    return sorted(names)


# A held wire can stand where a routed net must reach a pin, beside a pin of the same cell. Such a
# net is released after a round: its fixed wire goes, it gets guides over the gcells of its old
# wire, and the next round routes it with the others. Every round stops after pass 16, or at the
# first pass without markers. With fixed nets in the design the router runs its rip-up-all passes
# (17, 25, 33) incrementally over every routed net in the worker, and in run 18 each of them put
# markers back (10 after pass 16, 362 after 17, 1,261 after 25, 2,609 after 33), so the passes after
# 16 cost more than four hours and ended with more markers than pass 16 had.
first_passes = int(os.environ.get("DROUTE_END_ITER", "16"))
later_passes = 16
drc = os.path.join(reports, f"revision_b_held_drc{'' if round_number == 1 else round_number}.rpt")
for stale in glob.glob(drc) + glob.glob(f"{drc}-*.rpt"):
    os.remove(stale)
limit = f"-droute_end_iter {first_passes if round_number == 1 else later_passes} "

# A held net keeps its pins when every one is a standard-cell pin inside one gcell, and loses them
# all otherwise. The router treats a fixed wire's end on a pin as a connection that needs one of
# the pin's access points inside the worker, and this session's access points are not revision
# A's (the first fixed route stopped in pass 2 on a held scan input, DRT-1231, and the next one
# after pass 0 on a held port). Every worker's route box is a run of whole gcells, so a pin inside
# one gcell has its wire end and its access points on the same side of every box edge.
# The router's connectivity check deletes, from its own copy, the wires of a net that a worker
# marked modified and that do not lie between two of the net's connected pins. With every pin of a
# held net detached the whole held wire went from the router's view, while the database kept it,
# so routed nets crossed it without a marker (run 20, _37541_ and four more). With only some pins
# detached the check stopped the router instead (DRT-0206): a held wire that runs through a
# detached pin, or reaches an SRAM pin with a planar end, no longer joins the pins that stay.
# Ports go on a net of their own meanwhile, since the router crashed on a port without a net.
def on_grid_line(low, high, lines):
    index = bisect.bisect_left(lines, low)
    return index < len(lines) and lines[index] <= high


def inside_one_gcell(iterm):
    boxes = [box for layer, box in iterm.getGeometries() if layer.getType() == "ROUTING"]
    return iterm.getInst().getMaster().isCore() and boxes and not any(
        on_grid_line(box.xMin(), box.xMax(), lines_x) or on_grid_line(box.yMin(), box.yMax(), lines_y) for box in boxes)


lines_x = sorted(set(grid_x) | {die.xMin(), die.xMax()})
lines_y = sorted(set(grid_y) | {die.yMin(), die.yMax()})
detached = []
kept = 0
for name in sorted(held_nets):
    net = block.findNet(name)
    if not net.getBTerms() and all(inside_one_gcell(iterm) for iterm in net.getITerms()):
        kept += 1
        continue
    for iterm in list(net.getITerms()):
        detached.append((iterm, net))
        iterm.disconnect()
    for bterm in list(net.getBTerms()):
        stand_in = odb.dbNet_create(block, f"revision_b_port_{len(detached)}")
        detached.append((bterm, net))
        bterm.disconnect()
        bterm.connect(stand_in)
print(f"revision_b_held: {len(detached)} pins of held nets detached for the router, {kept} held nets keep their pins")
design.evalTclString(f"detailed_route {limit}-output_drc {drc} -drc_report_iter_step 1 -verbose 1")
for term, net in detached:
    if isinstance(term, odb.dbBTerm):
        stand_in = term.getNet()
        term.disconnect()
        odb.dbNet_destroy(stand_in)
    term.connect(net)
if not os.path.exists(drc):
    sys.exit(f"revision_b_held: round {round_number} of the router wrote no report")
with open(drc) as report:
    markers = sum(1 for line in report if line.strip().startswith("bbox"))
release = nets_in_markers(drc, held_nets)
print(f"revision_b_held: round {round_number}, {markers} markers, {len(release)} held nets in them")

# The router can route through a held wire without a marker (run 20: 18 routed nets on five held
# nets). Each such pair counts as a marker, and the held net is released, so that the next round
# routes both where the router sees them.
overlaps = revision_b_overlaps.find_overlaps(block, to_route)
for routed_name, other, layer, kind, what, box in overlaps[:40]:
    print(f"revision_b_held: {routed_name} and {other} ({kind}) on {layer}, {what}")
overlap_held = {other for _, other, _, _, _, _ in overlaps if other in held_nets}
release = sorted(set(release) | overlap_held)
print(f"revision_b_held: round {round_number}, {len(overlaps)} pairs by layer, "
      f"{len({routed_name for routed_name, *_ in overlaps})} routed nets too close to a held wire or "
      f"another net's pin, {len(overlap_held)} held nets among them")

# Held wires that the connectivity check deleted, found by its recheck markers in the passes'
# reports, and the router's rules checked again around each of them in a session of its own that
# reads them back. A marker there between a routed net and such a held net counts as a router marker.
wiped = set()
for report_name in glob.glob(f"{drc}-*.rpt"):
    with open(report_name) as report:
        kind = None
        for line in report:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            elif line.strip().startswith("srcs:") and kind == "Recheck":
                sources = line.split()[1:]
                if len(sources) == 1 and sources[0].startswith("net:") and sources[0][4:] in held_nets:
                    wiped.add(sources[0][4:])
wiped_markers = []
if wiped:
    check_def = os.path.join(flow_dir, f"revision_b_check{round_number}.def")
    design.evalTclString(f"write_def {check_def}")
    check_script = os.path.join(flow_dir, f"revision_b_check{round_number}.tcl")
    with open(check_script, "w") as script:
        for name in (f"{platform}/lef/asap7_tech_1x_201209.lef", f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
                     f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef", f"{platform}/lef/fakeregfile_64x64.lef"):
            script.write(f"read_lef {name}\n")
        script.write(f"read_def {check_def}\nset_thread_count {threads}\n")
        script.write("set_routing_layers -signal M2-M7 -clock M4-M7\n")
        for index, name in enumerate(sorted(wiped)):
            segments, vias = wire_boxes(block.findNet(name).getWire())
            points = [(x0, y0, x1, y1) for _, x0, y0, x1, y1 in segments] + [(x, y, x, y) for _, x, y in vias]
            margin = block.getDbUnitsPerMicron()
            box = (min(p[0] for p in points) - margin, min(p[1] for p in points) - margin,
                   max(p[2] for p in points) + margin, max(p[3] for p in points) + margin)
            script.write(f"drt::check_drc -box {{{' '.join(str(value) for value in box)}}} "
                         f"-output_file {drc}.check{index}\n")
    for stale in glob.glob(f"{drc}.check*"):
        os.remove(stale)
    result = subprocess.run(["openroad", "-exit", check_script], capture_output=True, text=True)
    with open(os.path.join(flow_dir, f"revision_b_check{round_number}.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"revision_b_held: the check around the deleted held wires failed, rc {result.returncode}")
    for index in range(len(wiped)):
        report_name = f"{drc}.check{index}"
        if not os.path.exists(report_name):
            sys.exit(f"revision_b_held: the check around the deleted held wires wrote no {report_name}")
        with open(report_name) as report:
            sources = []
            for line in report:
                if line.strip().startswith("srcs:"):
                    sources = [source.partition(":")[2] for source in line.split()[1:]]
                elif line.strip().startswith("bbox"):
                    match = re.search(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)", line)
                    if match is None:
                        sys.exit(f"revision_b_held: check line not read: {line.strip()}")
                    if any(source in to_route for source in sources) and any(source in wiped for source in sources):
                        wiped_markers.append((sorted(set(sources)), [float(value) for value in match.groups()]))
    for sources, box in wiped_markers[:40]:
        print(f"revision_b_held: {' and '.join(sources)} beside a deleted held wire at {box[0]:.3f} {box[1]:.3f} um")
wiped_held = {source for sources, _ in wiped_markers for source in sources if source in held_nets}
release = sorted(set(release) | wiped_held)
print(f"revision_b_held: round {round_number}, {len(wiped)} held nets lost wires in the router's view, "
      f"{len(wiped_markers)} markers beside them, {len(wiped_held)} held nets among them")

# Routed wires too close to held wires by the router's own rules. The router judges its patches
# against fixed wiring more loosely than a fresh check does: in run 22 a 9 nm M2 patch on a routed
# line end stood 17 nm from a held via, against 20 nm of corner spacing, and the routing sign-off
# found it. drt::check_drc runs in a session of its own on this round's wiring, over 40 um tiles
# that overlap by a micron and hold routed wiring, since one check over the whole die took more than
# 40 GB. A marker between a routed net and a held net releases the held net and rips up the routed
# one, so that the next round routes the two together. Markers between two held nets are revision A's.
die_def = os.path.join(flow_dir, f"revision_b_die{round_number}.def")
design.evalTclString(f"write_def {die_def}")
die_script = os.path.join(flow_dir, f"revision_b_die{round_number}.tcl")
die_report = f"{drc}.die"
micron = block.getDbUnitsPerMicron()
routed_shapes = []
for name in to_route:
    wire = block.findNet(name).getWire()
    if wire is not None:
        segments, vias = wire_boxes(wire)
        routed_shapes += [(x0, y0, x1, y1) for _, x0, y0, x1, y1 in segments] + [(x, y, x, y) for _, x, y in vias]
tile, overlap = 40 * micron, micron
tiles = []
for x in range(die.xMin(), die.xMax(), tile):
    for y in range(die.yMin(), die.yMax(), tile):
        box = (x - overlap, y - overlap, min(x + tile, die.xMax()) + overlap, min(y + tile, die.yMax()) + overlap)
        if any(x0 <= box[2] and x1 >= box[0] and y0 <= box[3] and y1 >= box[1] for x0, y0, x1, y1 in routed_shapes):
            tiles.append(box)
with open(die_script, "w") as script:
    for name in (f"{platform}/lef/asap7_tech_1x_201209.lef", f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
                 f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef", f"{platform}/lef/fakeregfile_64x64.lef"):
        script.write(f"read_lef {name}\n")
    script.write(f"read_def {die_def}\nset_thread_count {threads}\n")
    script.write("set_routing_layers -signal M2-M7 -clock M4-M7\n")
    for index, box in enumerate(tiles):
        script.write(f"drt::check_drc -box {{{' '.join(str(value) for value in box)}}} -output_file {die_report}{index}\n")
for stale in glob.glob(f"{die_report}*"):
    os.remove(stale)
result = subprocess.run(["openroad", "-exit", die_script], capture_output=True, text=True)
with open(os.path.join(flow_dir, f"revision_b_die{round_number}.log"), "w") as log:
    log.write(result.stdout + result.stderr)
if result.returncode != 0:
    sys.exit(f"revision_b_held: the check over the tiles failed, rc {result.returncode}")
routed_set = set(to_route)
die_markers = []
die_seen = set()
for index in range(len(tiles)):
    if not os.path.exists(f"{die_report}{index}"):
        sys.exit(f"revision_b_held: the check over the tiles wrote no {die_report}{index}")
    with open(f"{die_report}{index}") as report:
        kind, sources = None, []
        for line in report:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            elif line.strip().startswith("srcs:"):
                sources = [source[4:] for source in line.split()[1:] if source.startswith("net:")]
            elif line.strip().startswith("bbox"):
                match = re.search(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)", line)
                if match is None:
                    sys.exit(f"revision_b_held: tile check line not read: {line.strip()}")
                key = (kind, tuple(sorted(set(sources))), match.groups())
                if key in die_seen:
                    continue
                die_seen.add(key)
                if any(source in routed_set for source in sources) and any(source in held_nets for source in sources):
                    die_markers.append((kind, sorted(set(sources)), [float(value) for value in match.groups()]))
die_count = len(die_seen)
for kind, sources, box in die_markers[:40]:
    print(f"revision_b_held: {kind}, {' and '.join(sources)} at {box[0]:.3f} {box[1]:.3f} um")
die_held = {source for _, sources, _ in die_markers for source in sources if source in held_nets}
release = sorted(set(release) | die_held)
print(f"revision_b_held: round {round_number}, {die_count} markers over {len(tiles)} tiles, {len(die_markers)} between a "
      f"routed and a held net, {len(die_held)} held nets among them")

# Markers left between nets routed in this round, or such a net and the supply, a pin or a held net.
# The routed nets in them and every routed net within a micron of one lose their wires, and the held
# nets in them are released, so that the next round routes them all with room to move. In the probe
# that ripped up only the nets in the markers and held their neighbours, the markers stood at about
# 318 from pass 12 on.
bbox_pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)")
marker_boxes = []
with open(drc) as report:
    for line in report:
        if line.strip().startswith("bbox"):
            match = bbox_pattern.search(line)
            if match is None:
                sys.exit(f"revision_b_held: marker line not read: {line.strip()}")
            marker_boxes.append([float(value) for value in match.groups()])
if len(marker_boxes) != markers:
    sys.exit(f"revision_b_held: {markers} markers, {len(marker_boxes)} boxes read")
micron = block.getDbUnitsPerMicron()
marker_boxes += [[value / micron for value in box] for _, _, _, _, _, box in overlaps]
marker_boxes += [box for _, box in wiped_markers]
marker_boxes += [box for _, _, box in die_markers]
ripped = []
if marker_boxes and round_number < last_round:
    margin = 1.0
    boxes = [(round((x0 - margin) * micron), round((y0 - margin) * micron),
              round((x1 + margin) * micron), round((y1 + margin) * micron)) for x0, y0, x1, y1 in marker_boxes]
    ripped = set(nets_in_markers(drc, set(to_route))) | {routed_name for routed_name, *_ in overlaps}
    ripped |= {source for sources, _ in wiped_markers for source in sources if source in to_route}
    ripped |= {source for _, sources, _ in die_markers for source in sources if source in routed_set}
    for name in to_route:
        wire = block.findNet(name).getWire()
        if wire is None or name in ripped:
            continue
        segments, vias = wire_boxes(wire)
        shapes = [(x0, y0, x1, y1) for _, x0, y0, x1, y1 in segments] + [(x, y, x, y) for _, x, y in vias]
        if any(x0 <= bx1 and x1 >= bx0 and y0 <= by1 and y1 >= by0
               for x0, y0, x1, y1 in shapes for bx0, by0, bx1, by1 in boxes):
            ripped.add(name)
    ripped = sorted(ripped)
    for name in ripped:
        wire = block.findNet(name).getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
    print(f"revision_b_held: ripped up {len(ripped)} routed nets in or beside the markers for round {round_number + 1}: {ripped[:10]}")

if (release or ripped) and round_number < last_round:
    guides = 0
    for name in release:
        net = block.findNet(name)
        released[name] = guide_boxes(net)
        guides += len(released[name])
        odb.dbWire_destroy(net.getWire())
    next_def = os.path.join(flow_dir, f"revision_b_round{round_number}.def")
    design.evalTclString(f"write_def {next_def}")
    with open(released_listing, "w") as listing:
        json.dump(released, listing)
    print(f"revision_b_held: released {len(release)} nets ({guides} guides) for round {round_number + 1}: {release[:10]}")
    print(f"revision_b_held: run time {(time.time() - started) / 60:.1f} min")
    sys.exit(0)

# The splice takes the changed nets from their own listing, so a changed net that a round released
# is listed once, there
with open(os.path.join(flow_dir, "revision_b_released_nets.txt"), "w") as listing:
    listing.write("".join(f"{name}\n" for name in sorted(set(released) - changed)))
routed = sorted(changed | set(released))
unrouted = [name for name in routed
            if block.findNet(name).getWire() is None
            and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
print(f"revision_b_held: {len(unrouted)} routed nets without wires: {unrouted[:10]}")
odb.write_db(block.getDataBase(), os.path.join(flow_dir, "revision_b_held.odb"))
print(f"revision_b_held: run time {(time.time() - started) / 60:.1f} min")
if unrouted:
    sys.exit(1)
