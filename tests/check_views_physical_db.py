# ============================================================================
# check_views_physical_db.py : database figures for the physical view check
# ============================================================================

import os
import sys

import odb

part = os.environ["CHECK_PART"]
figures = open(os.environ["CHECK_FIGURES"], "w")

# ----------------------------------------------------------------------------
# Abstract as OpenROAD's LEF reader sees it
# ----------------------------------------------------------------------------

# The reader aborts the process on a statement it does not know, so it runs
# in a session of its own and the database figures survive a bad LEF.
if part == "reader":
    abstract = odb.dbDatabase.create()
    odb.read_lef(abstract, os.environ["CHECK_TECH_LEF"])
    library = odb.read_lef(abstract, os.environ["CHECK_LEF"])
    macros = list(library.getMasters()) if library else []
    print("reader", len(macros), file=figures)
    for macro in macros:
        for mterm in macro.getMTerms():
            gates = mterm.getDefaultAntennaModel().getGateArea() if mterm.hasDefaultAntennaModel() else []
            for kind, entries in (("GATE", gates), ("DIFF", mterm.getDiffArea())):
                for area, layer in entries:
                    print("read", mterm.getName(), kind, repr(area), layer.getName() if layer else "-",
                          file=figures)
    figures.close()
    sys.exit(0)

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["CHECK_DATABASE"])
block = db.getChip().getBlock()

# ----------------------------------------------------------------------------
# Ports and the cell pins on their nets
# ----------------------------------------------------------------------------

for bterm in block.getBTerms():
    net = bterm.getNet()
    layers = sorted({box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()})
    print("port", bterm.getName(), bterm.getIoType(), bterm.getSigType(),
          net.getName() if net else "-", *layers, file=figures)
    if net is None:
        continue
    for iterm in net.getITerms():
        print("load", bterm.getName(), iterm.getInst().getName(), iterm.getInst().getMaster().getName(),
              iterm.getMTerm().getName(), file=figures)

# ----------------------------------------------------------------------------
# Cells and masters
# ----------------------------------------------------------------------------

PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")
masters = {}
for inst in block.getInsts():
    master = inst.getMaster()
    masters[master.getName()] = master
    print("inst", inst.getName(), master.getName(), file=figures)
    if master.getType() in PHYSICAL or master.getType().startswith("ENDCAP"):
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            print("physical", inst.getName(), iterm.getMTerm().getName(), net.getName() if net else "-",
                  file=figures)

for name, master in sorted(masters.items()):
    print("master", name, master.getType(), file=figures)
    for mterm in master.getMTerms():
        print("mterm", name, mterm.getName(), mterm.getSigType(), mterm.getIoType(), file=figures)

figures.close()
