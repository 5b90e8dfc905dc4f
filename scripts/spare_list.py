# List of the spare cells in a database, for the integration notes
# Run: openroad -python -exit scripts/spare_list.py DATABASE OUT.tsv
# Writes one line for each spare cell (name, master, centre x and y in um, dont_touch) and a last line
# with the count of the block's cells: every instance but the macros, the taps and the fill, as the
# sign-off command counts its placed cells.
import sys

import odb

database_path, out_path = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
lines = []
total = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
        continue
    total += 1
    if not inst.getName().startswith("spare_"):
        continue
    box = inst.getBBox()
    lines.append(f"{inst.getName()}\t{inst.getMaster().getName()}\t{(box.xMin() + box.xMax()) / 2 / dbu:.3f}\t"
                 f"{(box.yMin() + box.yMax()) / 2 / dbu:.3f}\t{int(inst.isDoNotTouch())}")
if not lines:
    print(f"spare_list: FAIL no spare cells in {database_path}")
    sys.exit(1)
with open(out_path, "w") as stream:
    stream.write("\n".join(sorted(lines)) + f"\ncells\t{total}\n")
print(f"spare_list: {len(lines)} spare cells of {total} cells to {out_path}")
