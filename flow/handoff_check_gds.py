# Reads back the hand-off GDS of both levels (klayout -zz -r)
import re
import sys

import pya

folder = handoff  # noqa: F821, set by klayout -rd
failed = False

for level in ("rxeq_channel", "rxeq_top"):
    path = f"{folder}/{level}/{level}.gds"
    print(f"reading {path}")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"FAIL {path}: {error}")
        failed = True
        continue

    # The outline must match the abstract's size
    with open(f"{folder}/{level}/{level}.lef") as lef:
        width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef.read()).groups())
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cell().dbbox()
    placed = {}
    for instance in layout.top_cell().each_inst():
        placed[instance.cell.name] = placed.get(instance.cell.name, 0) + 1
    fillers = sum(count for name, count in placed.items() if name.startswith("FILLER"))

    # Hardened blocks must carry layout. The kit's fake RAMs have none.
    empty = sorted(name for name in placed if layout.cell(name).is_empty())
    missing = [name for name in empty if not name.startswith("fake")]
    passed = tops == [level] and abs(box.width() - width) < 0.001 and abs(box.height() - height) < 0.001 \
        and fillers > 0 and not missing
    blocks = ", ".join(f"{count} {name}" for name, count in sorted(placed.items()) if name.startswith(("rxeq", "fake")))
    print(f"{'PASS' if passed else 'FAIL'} {path}: top {tops}, {box.width():.3f} x {box.height():.3f} um"
          f" (abstract {width} x {height}), {len(placed)} masters, {fillers} fillers, blocks: {blocks},"
          f" without layout: {' '.join(empty) or 'none'}")
    failed = failed or not passed

sys.exit(1 if failed else 0)
