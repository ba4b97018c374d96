# Cell area by kind

import os
import sys

import odb

database = os.environ["KINDS_ODB"]
report_file = os.environ["KINDS_REPORT"]

print(f"cell_kinds: reading {database}")
db = odb.dbDatabase.create()
if not os.path.exists(database) or odb.read_db(db, database) is None:
    sys.exit(f"cell_kinds: cannot read {database}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def drives_clock(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None and net.getSigType() == "CLOCK":
            return True
    return False


# Sort every cell into one kind
# A spare keeps its kind of spare whatever its master, a buffer or inverter on a clock net is
# a clock cell, and a buffer that hold repair inserted (named hold*) is a hold cell. Fill, decap and antenna cells are counted apart from the design's cells.
kinds = {}
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        continue
    if inst.getName().startswith("spare_"):
        kind = "spares"
    elif name.startswith(("sg13g2_fill", "sg13g2_decap")):
        kind = "fill"
    elif name == "sg13g2_antennanp":
        kind = "antenna diodes"
    elif name in ("sg13g2_tielo", "sg13g2_tiehi"):
        kind = "ties"
    elif name.startswith("sg13g2_sdf") or name.startswith("sg13g2_df"):
        kind = "flops"
    elif name.startswith("sg13g2_slgcp") or drives_clock(inst):
        kind = "clock cells"
    elif name.startswith("sg13g2_dlygate") or inst.getName().startswith("hold"):
        kind = "hold cells"
    elif name.startswith("sg13g2_buf"):
        kind = "buffers"
    else:
        kind = "logic"
    count, area = kinds.get(kind, (0, 0.0))
    kinds[kind] = (count + 1, area + master.getWidth() * master.getHeight() / dbu / dbu)

# Write the table
order = ["flops", "logic", "buffers", "hold cells", "clock cells", "ties", "spares", "antenna diodes", "fill"]
missing = [kind for kind in kinds if kind not in order]
if missing:
    sys.exit(f"cell_kinds: unsorted kinds {missing}")
design = sum(kinds[kind][1] for kind in kinds if kind != "fill")
with open(report_file, "w") as report:
    report.write(f"Cell area by kind of {database}\n\n")
    report.write(f"{'kind':16} {'cells':>7} {'area um2':>11} {'share':>7}\n")
    for kind in order:
        count, area = kinds.get(kind, (0, 0.0))
        share = f"{100 * area / design:6.1f}%" if kind != "fill" else ""
        report.write(f"{kind:16} {count:7d} {area:11.0f} {share:>7}\n")
    report.write(f"{'cells, fill aside':16} {sum(kinds[k][0] for k in kinds if k != 'fill'):7d} {design:11.0f}\n")
print(open(report_file).read())
