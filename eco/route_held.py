# ==============================================================================
# route_held.py : changed nets routed among the kept wires
# ==============================================================================

import os
import re
import time

import odb
from openroad import Design, Tech

# Each ECO names its start and end databases, the property that marks its
# changed nets, and whether fill goes back before the route; the defaults are
# release 1.1's
eco_dir = os.environ["ECO_DIR"]
threads = os.environ.get("ROUTE_THREADS", os.environ.get("THREADS", "4"))
iterations = int(os.environ.get("ECO_ROUTE_ITERATIONS", "10"))
route_input = os.environ.get("ECO_ROUTE_INPUT", "2_repair.odb")
route_output = os.environ.get("ECO_ROUTE_OUTPUT", "3_route.odb")
stage = os.path.splitext(route_output)[0]
mark = os.environ.get("ECO_MARK", "eco2_changed")
refill = os.environ.get("ECO_ROUTE_FILL", "1") == "1"
strict = os.environ.get("ECO_ROUTE_STRICT", "0") == "1"
start = time.time()

tech = Tech()
design = Design(tech)
design.readDb(f"{eco_dir}/{route_input}")
block = design.getBlock()
db_tech = block.getDataBase().getTech()


def tcl(command):
    return design.evalTclString(command)


def is_new(obj):
    return odb.dbBoolProperty.find(obj, mark) is not None


tcl("source flow/setup.tcl")
tcl("source flow/$block/route.tcl")
os.makedirs(f"{eco_dir}/reports", exist_ok=True)

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Release 1.1's patch stage took the fill out to place the new cells. It goes
# back before routing, so that the router sees every cell. A metal-only ECO
# keeps its fill where it was.
if refill:
    tcl("filler_placement $fill_cells")
tcl("global_connect")

# ------------------------------------------------------------------------------
# Kept wires
# ------------------------------------------------------------------------------

# The detailed router rips up and routes again every regular net of each
# window it visits, so every net that did not change is held for the run: its
# wire becomes special wiring of the same shapes, the wire itself is detached
# and its cell pins are disconnected, since the router crashes on access points
# of pins on special nets. All of it is put back after the route.
signal = [n for n in block.getNets() if n.getSigType() not in ("POWER", "GROUND") and not n.isSpecial()]
# Kept nets named in ECO_ROUTE_EXTRA, one a line, lose their wires and are
# routed again with the changed nets
extra_names = set()
if os.environ.get("ECO_ROUTE_EXTRA") and os.path.exists(os.environ["ECO_ROUTE_EXTRA"]):
    extra_names = {line.strip() for line in open(os.environ["ECO_ROUTE_EXTRA"]) if line.strip()}
extra = [n for n in signal if n.getName() in extra_names and not is_new(n)]
if len(extra) != len(extra_names - {n.getName() for n in signal if is_new(n)}):
    raise SystemExit(f"eco route: {os.environ['ECO_ROUTE_EXTRA']} names a net that the block does not have")
for net in extra:
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    odb.dbBoolProperty.create(net, mark, True)
print(f"eco route: {len(extra)} kept nets named in the extra list are routed again")

changed = [n for n in signal if is_new(n) and len(n.getITerms()) + len(n.getBTerms()) > 1]
held = [n for n in signal if not is_new(n) and n.getWire() is not None]
unrouted_kept = [n.getName() for n in signal if not is_new(n) and n.getWire() is None
                 and len(n.getITerms()) + len(n.getBTerms()) > 1]
if unrouted_kept:
    raise SystemExit(f"eco route: {len(unrouted_kept)} kept nets have no wire: {unrouted_kept[:10]}")

# The router's patches are not among a wire's path shapes, so they are read
# from a DEF of the block
def patches_by_net(def_file):
    found, name, units = {}, None, None
    rect = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+RECT\s+"
                      r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
    in_nets = False
    with open(def_file) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
            for layer, x, y, dx1, dy1, dx2, dy2 in rect.findall(line):
                x, y = int(x), int(y)
                found.setdefault(name, []).append((layer, x + int(dx1), y + int(dy1), x + int(dx2), y + int(dy2)))
    if units != block.getDbUnitsPerMicron():
        raise SystemExit(f"eco route: DEF units {units} differ from the database's")
    return found


tcl(f"write_def {eco_dir}/{stage}_before.def")
patches = patches_by_net(f"{eco_dir}/{stage}_before.def")
def def_name(net):
    """A net's name without the escapes that DEF and the database may add."""
    return net.getName().replace("\\", "")


# With ECO_ROUTE_MARGIN set, every kept net with a wire inside the box of the
# changed cells, widened by that many um, loses its wire and is routed again
# from its own guides with the changed nets
region = None
if "ECO_ROUTE_MARGIN" in os.environ:
    margin = float(os.environ["ECO_ROUTE_MARGIN"]) * block.getDbUnitsPerMicron()
    cell_boxes = [i.getBBox() for i in block.getInsts() if is_new(i) and not i.getMaster().isFiller()]
    region = (min(b.xMin() for b in cell_boxes) - margin, min(b.yMin() for b in cell_boxes) - margin,
              max(b.xMax() for b in cell_boxes) + margin, max(b.yMax() for b in cell_boxes) + margin)


def in_region(x1, y1, x2, y2):
    return region is not None and x1 < region[2] and region[0] < x2 and y1 < region[3] and region[1] < y2


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    found = []
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                found.append(("via", via, path_shape.point.x(), path_shape.point.y(), layers,
                              (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
            else:
                found.append(("wire", path_shape.layer, None, None, {path_shape.layer.getName()},
                              (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return found


held_shapes = {}
crossing = []
for net in held:
    shapes = wire_shapes(net.getWire())
    if any(in_region(*box) for _, _, _, _, _, box in shapes):
        crossing.append(net)
    else:
        held_shapes[net.getName()] = shapes
for net in crossing:
    odb.dbWire_destroy(net.getWire())
held = [n for n in held if n.getName() in held_shapes]
changed += crossing
unit = block.getDbUnitsPerMicron()
print(f"eco route: {len(crossing)} kept nets have wires in the box {region} and are routed again")

# Pins of dont_touch cells (the spares) can only be disconnected with the
# setting off; it comes back once the wires are restored
untouchable = [i for i in block.getInsts() if i.isDoNotTouch()]
for inst in untouchable:
    inst.setDoNotTouch(False)

kept = []
shape_count = 0
for net in held:
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    for kind, item, x, y, layers, box in held_shapes[net.getName()]:
        if kind == "via":
            odb.dbSBox_create(swire, item, x, y, "NONE")
        else:
            odb.dbSBox_create(swire, item, *box, "NONE")
        shape_count += 1
    for layer, x1, y1, x2, y2 in patches.get(def_name(net), []):
        odb.dbSBox_create(swire, db_tech.findLayer(layer), x1, y1, x2, y2, "NONE")
        shape_count += 1
    wire.detach()
    pins = list(net.getITerms())
    for pin in pins:
        pin.disconnect()
    net.setSpecial()
    net.clearGuides()
    kept.append((net, wire, pins, swire))
print(f"eco route: {len(kept)} nets held with {shape_count} shapes, {len(changed)} changed nets to route")

# ------------------------------------------------------------------------------
# Detailed route of the changed nets
# ------------------------------------------------------------------------------

categories_before = {c.getName() for c in block.getMarkerCategories()}
route_start = time.time()
tcl(f"set_thread_count {threads}")
tcl(f"detailed_route -output_drc {eco_dir}/reports/{stage}_drc.rpt -droute_end_iter {iterations} -verbose 1")
route_seconds = time.time() - route_start
router_violations = sum(c.getMarkerCount() for c in block.getMarkerCategories() if c.getName() not in categories_before)

# ------------------------------------------------------------------------------
# Kept wires back
# ------------------------------------------------------------------------------

for net, wire, pins, swire in kept:
    odb.dbSWire_destroy(swire)
    net.clearSpecial()
    for pin in pins:
        pin.connect(net)
    wire.attach(net)

for inst in untouchable:
    inst.setDoNotTouch(True)

unrouted = [n.getName() for n in changed if n.getWire() is None]
if unrouted:
    raise SystemExit(f"eco route: {len(unrouted)} changed nets are left unrouted: {unrouted[:10]}")

# ------------------------------------------------------------------------------
# Check around the change
# ------------------------------------------------------------------------------

# The router's own checker, afresh on the restored block, over the box of every
# changed net's wire with a margin of 5 um
margin = 5 * block.getDbUnitsPerMicron()
boxes = [shape[5] for n in changed for shape in wire_shapes(n.getWire())]
x1 = min(b[0] for b in boxes) - margin
y1 = min(b[1] for b in boxes) - margin
x2 = max(b[2] for b in boxes) + margin
y2 = max(b[3] for b in boxes) + margin
unit = block.getDbUnitsPerMicron()
# The checker takes its box in database units
check_report = f"{eco_dir}/reports/{stage}_check.rpt"
if os.path.exists(check_report):
    os.remove(check_report)
result = tcl(f"drt::check_drc -box {{{int(x1)} {int(y1)} {int(x2)} {int(y2)}}} -output_file {check_report}")
if not os.path.exists(check_report):
    raise SystemExit(f"eco route: the router's check wrote no report: {result}")
with open(check_report) as report:
    check_violations = sum(1 for line in report if line.startswith("violation type"))

with open(f"{eco_dir}/reports/{stage}.txt", "w") as report:
    report.write(f"nets held              {len(kept)}\n")
    report.write(f"held shapes            {shape_count}\n")
    report.write(f"changed nets routed    {len(changed) - len(crossing)}\n")
    report.write(f"kept nets routed again {len(crossing)}\n")
    report.write(f"reroute box            {region}\n")
    report.write(f"router violations      {router_violations}\n")
    report.write(f"check box um           {x1 / unit:.1f} {y1 / unit:.1f} {x2 / unit:.1f} {y2 / unit:.1f}\n")
    report.write(f"check violations       {check_violations}\n")
    report.write(f"detailed route         {route_seconds:.0f} s\n")
    report.write(f"stage                  {time.time() - start:.0f} s\n")
print(open(f"{eco_dir}/reports/{stage}.txt").read())

if strict and (router_violations or check_violations):
    raise SystemExit(f"eco route: {router_violations} router and {check_violations} check violations remain")

design.writeDb(f"{eco_dir}/{route_output}.tmp")
os.replace(f"{eco_dir}/{route_output}.tmp", f"{eco_dir}/{route_output}")
