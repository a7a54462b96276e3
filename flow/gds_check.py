import sys

import pya

layout = pya.Layout()
layout.read(gds)
cell = layout.cell(top)
if cell is None:
    sys.exit(f"{gds}: no top cell {top}")

# Standard cells and macros are kept as instances, vias come from the DEF as VIA_* cells.
cells = 0
vias = 0
for instance in cell.each_inst():
    count = instance.size() if instance.is_regular_array() else 1
    if instance.cell.name.startswith("VIA_") or instance.cell.name.startswith("via"):
        vias += count
    else:
        cells += count

wire_layers = {f"M{n}": 0 for n in range(1, 10)}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 0 and info.layer in (19, 20, 30, 40, 50, 60, 70, 80, 90):
        name = f"M{info.layer // 10 if info.layer != 19 else 1}"
        wire_layers[name] += cell.shapes(index).size()

print(f"gds instances {cells} (database {instances}), via instances {vias}")
print("gds top-cell shapes " + " ".join(f"{name} {count}" for name, count in wire_layers.items()))
if cells != int(instances):
    sys.exit("GDS instance count differs from the database")
if vias == 0:
    sys.exit("GDS has no vias")
