# ==============================================================================
# cell_density.py : standard-cell density of a database in 10 um squares
# ==============================================================================
#
# openroad -python -no_splash -exit scripts/cell_density.py DATABASE
#
# Each square's standard-cell area (taps included, fill and decap left out)
# over its area outside macros; squares with less than 20 um2 free are left
# out. Prints the six densest squares with the number of cells that carry the
# release 1.1 change mark, and the square x 70-80, y 110-120 um, where the
# patch stage first put most of the new cells (runs/eco2_2.rst).
import sys, collections
from openroad import Design, Tech
import odb
if len(sys.argv) != 2: sys.exit('usage: cell_density.py DATABASE')
db = odb.dbDatabase.create(); odb.read_db(db, sys.argv[1])
if db.getChip() is None: sys.exit(f'{sys.argv[1]}: no block')
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron(); B = 10.0
area = collections.Counter(); macro = collections.Counter(); new = collections.Counter()
def boxes(inst):
    b = inst.getBBox(); return b.xMin()/dbu, b.yMin()/dbu, b.xMax()/dbu, b.yMax()/dbu
def spread(x0, y0, x1, y1, counter):
    for i in range(int(x0//B), int((x1-1e-9)//B)+1):
        for j in range(int(y0//B), int((y1-1e-9)//B)+1):
            ox = min(x1, (i+1)*B) - max(x0, i*B); oy = min(y1, (j+1)*B) - max(y0, j*B)
            if ox > 0 and oy > 0: counter[(i, j)] += ox*oy
for inst in block.getInsts():
    m = inst.getMaster(); name = m.getName()
    if name.startswith(('FILLER', 'DECAP')): continue
    x0, y0, x1, y1 = boxes(inst)
    if m.isBlock(): spread(x0, y0, x1, y1, macro); continue
    spread(x0, y0, x1, y1, area)
    if odb.dbBoolProperty.find(inst, 'eco2_changed') is not None: new[(int(x0//B), int(y0//B))] += 1
dens = {k: v/(B*B - macro[k]) for k, v in area.items() if B*B - macro[k] > 20}
for k, d in sorted(dens.items(), key=lambda kv: -kv[1])[:6]:
    print(f"{sys.argv[1]}: square x {k[0]*10:.0f}-{k[0]*10+10:.0f} y {k[1]*10:.0f}-{k[1]*10+10:.0f} um: {d:.2f}, {new[k]} new cells")
print(f"{sys.argv[1]}: square x 70-80 y 110-120 um: {dens.get((7,11),0):.2f}, {new[(7,11)]} new cells")
