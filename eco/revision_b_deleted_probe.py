# Runs the scratch route's check around held wires that the router deleted, on a DEF and a list of
# routed nets, with the named held nets taken as deleted.
# Retired with the scratch route: outside the build and CI, it runs with the flow of commit
# c517585 (Revision B ECO, "The route as it stands").
# openroad -python -exit eco/revision_b_deleted_probe.py DEF NET_LIST NET [NET ...]
import glob
import os
import re
import subprocess
import sys
import tempfile

import odb
from openroad import Design, Tech

if len(sys.argv) < 4:
    sys.exit("usage: revision_b_deleted_probe.py DEF NET_LIST NET [NET ...]")
def_file, net_list, named = sys.argv[1], sys.argv[2], sys.argv[3:]

# The check is taken from the scratch route's script as it stands, so that the probe runs that code
source = open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "revision_b_held.py")).read()
helpers = source[source.index("def wire_boxes(wire):"):source.index("# Held nets: every net with a wire")]
check = source[source.index("# Held wires that the connectivity check deleted"):source.index("# Routed wires too close to held wires")]

platform = "/opt/orfs/flow/platforms/asap7"
tech = Tech()
tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
for name in ("asap7sc7p5t_28_L_1x_220121a", "asap7sc7p5t_28_SL_1x_220121a", "fakeregfile_64x64"):
    tech.readLef(f"{platform}/lef/{name}.lef")
design = Design(tech)
design.readDef(def_file)
block = design.getBlock()
with open(net_list) as listing:
    to_route = sorted(set(listing.read().split()))
held_nets = {net.getName() for net in block.getNets()
             if not net.isSpecial() and net.getWire() is not None and net.getName() not in set(to_route)}
missing = [name for name in named if name not in held_nets]
if missing:
    sys.exit(f"revision_b_deleted_probe: not held nets with wires: {missing}")

flow_dir = tempfile.mkdtemp(prefix="revision_b_probe_")
drc = os.path.join(flow_dir, "probe_drc.rpt")
with open(f"{drc}-1.rpt", "w") as report:
    for name in named:
        report.write(f"violation type: Recheck\n\tsrcs: net:{name}\n\tbbox = ( 0, 0 ) - ( 0, 0 ) on Layer M2\n")
threads = 8
round_number = 0
release = []
scope = dict(globals())
exec(helpers, scope)
exec(check, scope)
sys.exit(1 if scope["wiped_markers"] else 0)
