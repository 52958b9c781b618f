import os
import sys

import klayout.db as kdb
import odb

port = "est_addr[3]"
stub_length = 1000.0
# The window must hold the gate that the port drives, which repair can put
# some 200 um from the pin (hold6945 in the build of f1ed3f9).
window = 400.0

# GDS layer of each routing layer that a partition pin can be on
drawing = {"Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0)}


def stop(message):
    print(f"antenna case: {message}")
    sys.stdout.flush()
    os._exit(1)


database = odb.dbDatabase.create()
odb.read_db(database, os.environ["DATABASE"])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
bterm = block.findBTerm(port)
diode = block.findInst("port_diode_est_addr_3_")
if bterm is None or diode is None:
    stop(f"no port {port} or no diode of it in {os.environ['DATABASE']}")

layout = kdb.Layout()
layout.read(os.environ["GDS"])
top = layout.cell("rake_branch")
if top is None or round(1 / layout.dbu) != dbu:
    stop(f"{os.environ['GDS']} holds no rake_branch on the database's grid")

# the port's diode out of the layout, found by its centre since the cell's
# drawn outline is larger than its placement box
box = diode.getBBox()
centre = kdb.Point((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
found = [inst for inst in top.each_inst() if inst.cell.name == "sg13g2_antennanp" and inst.bbox().contains(centre)]
if len(found) != 1:
    stop(f"{len(found)} diodes of sg13g2_antennanp at the place of {diode.getName()}")
found[0].delete()

# A wire of 1 mm on the pin's layer runs out of the die from the pin, as
# the top's wire to the pin would.
pin = bterm.getBPins()[0].getBoxes()[0]
layer = pin.getTechLayer().getName()
if layer not in drawing:
    stop(f"pin of {port} on {layer}")
die = block.getDieArea()
length = round(stub_length * dbu)
if pin.yMin() == die.yMin():
    stub = kdb.Box(pin.xMin(), pin.yMin() - length, pin.xMax(), pin.yMax())
elif pin.yMax() == die.yMax():
    stub = kdb.Box(pin.xMin(), pin.yMin(), pin.xMax(), pin.yMax() + length)
elif pin.xMin() == die.xMin():
    stub = kdb.Box(pin.xMin() - length, pin.yMin(), pin.xMax(), pin.yMax())
elif pin.xMax() == die.xMax():
    stub = kdb.Box(pin.xMin(), pin.yMin(), pin.xMax() + length, pin.yMax())
else:
    stop(f"pin of {port} is not on the die edge")
top.shapes(layout.layer(*drawing[layer])).insert(stub)

# Only a window around the pin is kept, so that the deck runs in seconds.
margin = round(window * dbu)
area = stub.enlarged(margin, margin)
clipped = layout.clip(top.cell_index(), area)
layout.rename_cell(top.cell_index(), "rake_branch_full")
layout.rename_cell(clipped, "rake_branch")
options = kdb.SaveLayoutOptions()
options.select_cell(clipped)
layout.write(os.environ["OUT"], options)
print(f"antenna case: {diode.getName()} removed, {stub_length:.0f} um of {layer} on {port}, "
      f"window {area.width() / dbu:.0f} x {area.height() / dbu:.0f} um written to {os.environ['OUT']}")
sys.stdout.flush()
os._exit(0)
