# ------------------------------------------------------------------
# handoff_gds.py
# Hand-off GDS loaded into the layout viewer
# ------------------------------------------------------------------

import sys

import klayout.db as db

gds_path, level, def_path, record_path = sys.argv[1:5]
partition = "mcs_chan"
partition_copies = 8
findings = []


def finish(verdict):
    with open(record_path, "w") as record:
        record.write(f"Load of the {level} hand-off GDS\n\n")
        record.write(f"Read: {gds_path}\n\n")
        record.write("Found:\n")
        record.write("".join(f"{line}\n" for line in findings))
        record.write(f"\n{verdict}\n")
    print(verdict)
    sys.exit(0 if verdict.startswith("PASS") else 1)


def expect(condition, message):
    if not condition:
        finish(f"FAIL  handoff_gds {level}: {message}")
    findings.append(f"ok: {message}")


# Outline from the routed layout's DEF
die = None
with open(def_path) as layout_def:
    for line in layout_def:
        if line.startswith("DIEAREA"):
            numbers = [int(word) for word in line.replace("(", " ").replace(")", " ").split()[1:5]]
            die = (numbers[2] / 1000.0, numbers[3] / 1000.0)
            break
expect(die is not None, f"the routed layout's outline is {die} um")

# ==================================================================
# Cells
# ==================================================================

layout = db.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    finish(f"FAIL  handoff_gds {level}: unreadable, {error}")

tops = [cell.name for cell in layout.top_cells()]
expect(tops == [level], f"one top cell, {', '.join(tops)}")
top = layout.cell(level)

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
expect(layout.cells() > 1, f"{layout.cells()} cells, of which empty: {', '.join(empty) or 'none'}")

box = top.dbbox()
expect(abs(box.width() - die[0]) < 0.01 and abs(box.height() - die[1]) < 0.01,
       f"top cell spans {box.width():.3f} x {box.height():.3f} um")

# Placed cells of the top level, by master
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + instance.size()
instances = sum(placed.values())
expect(instances > 0, f"{instances} instances of {len(placed)} cells in the top cell, vias, fill and taps included")

if level == "mcs_top":
    copies = placed.get(partition, 0)
    expect(copies == partition_copies, f"{copies} copies of {partition}")
    expect(partition not in empty, f"{partition} carries its own layout")

layers = sorted(f"{info.layer}/{info.datatype}" for info in layout.layer_infos())
findings.append(f"layers: {' '.join(layers)}")
finish(f"PASS  handoff_gds {level}: {layout.cells()} cells, {instances} instances in the top cell")
