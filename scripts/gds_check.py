import re
import sys
from collections import Counter

import klayout.db as db


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: gds_check.py GDS LEF CELL_COUNTS")
    gds, lef, counts_path = sys.argv[1:]
    problems = []

    with open(lef) as lef_file:
        size = re.search(r"MACRO\s+usbl\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef_file.read(), re.S)
    if not size:
        sys.exit(f"GDS FAIL: no size of usbl in {lef}")
    width, height = float(size.group(1)), float(size.group(2))

    expected = Counter()
    with open(counts_path) as counts_file:
        for line in counts_file:
            name, count = line.split()
            expected[name] = int(count)
    if not expected:
        sys.exit(f"GDS FAIL: {counts_path} is empty")

    # TOP CELL AND OUTLINE
    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["usbl"]:
        problems.append(f"top cells {tops}, expected usbl alone")
    top = layout.cell("usbl")
    if top is None:
        sys.exit(f"GDS FAIL: no cell usbl in {gds}")
    outline = db.DBox(0, 0, width, height)
    if top.dbbox() != outline:
        problems.append(f"extent {top.dbbox()} differs from the LEF outline {outline}")

    # INSTANCES
    # Via cells are the streamer's own; every other instance must be one of the database's.
    found = Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if not name.startswith("VIA_"):
            found[name] += instance.size()
    for name in sorted(set(expected) | set(found)):
        if expected[name] != found[name]:
            problems.append(f"{name}: {found[name]} instances in the GDS, {expected[name]} in the database")

    print(f"GDS {gds}: {sum(found.values())} instances of {len(found)} cells, extent {top.dbbox()}")
    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        sys.exit(f"GDS FAIL: {len(problems)} differences from the database")
    print("GDS matches the database")


if __name__ == "__main__":
    main()
