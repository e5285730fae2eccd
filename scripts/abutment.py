#!/usr/bin/python3
import re
import sys
from collections import Counter

EDGE_PINS = 195
EAST = re.compile(r"^(smp|chain)_out_(.+)$")
WEST = re.compile(r"^(smp|chain)_in_(.+)$")


def read_lef(path, macro_name):
    with open(path) as lef:
        text = re.sub(r"#.*", "", lef.read())
    scale = 1000
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    if units:
        scale = int(units.group(1))

    macro = re.search(rf"^\s*MACRO\s+{re.escape(macro_name)}\s*$(.*?)^\s*END\s+{re.escape(macro_name)}\s*$",
                      text, re.M | re.S)
    if not macro:
        sys.exit(f"FAIL: no MACRO {macro_name} in {path}")
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        sys.exit(f"FAIL: MACRO {macro_name} has no SIZE")

    def dbu(value):
        return round(float(value) * scale)

    width, height = dbu(size.group(1)), dbu(size.group(2))
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        shapes = []
        layer = None
        for statement in pin_body.split(";"):
            words = statement.split()
            while words and words[0] in ("PORT", "END"):
                words = words[1:]
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                x1, y1, x2, y2 = (dbu(value) for value in words[-4:])
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif words[0] == "POLYGON":
                shapes.append((layer, "polygon", tuple(words[1:])))
        pins[name] = sorted(shapes)
    return scale, width, height, pins


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: abutment.py LEF [MACRO]")
    path = sys.argv[1]
    macro_name = sys.argv[2] if len(sys.argv) == 3 else "usbl"
    scale, width, height, pins = read_lef(path, macro_name)

    east = {name: shapes for name, shapes in pins.items() if EAST.match(name)}
    west = {name: shapes for name, shapes in pins.items() if WEST.match(name)}
    misses = []

    # COUNTS
    for side, found in (("east", east), ("west", west)):
        if len(found) != EDGE_PINS:
            misses.append(f"{len(found)} {side} pins, expected {EDGE_PINS}")

    # PAIRS
    offsets = []
    layers = Counter()
    for name, shapes in sorted(east.items()):
        bus, field = EAST.match(name).groups()
        partner = f"{bus}_in_{field}"
        if partner not in west:
            misses.append(f"{name}: no west pin {partner}")
            continue
        partner_shapes = west[partner]
        if not shapes or not partner_shapes:
            misses.append(f"{name}: no shape on {'it' if not shapes else partner}")
            continue
        if any(shape[1] == "polygon" for shape in shapes + partner_shapes):
            misses.append(f"{name}: polygon pin shapes are not compared")
            continue
        if not all(shape[3] == width for shape in shapes):
            misses.append(f"{name}: not on the east edge")
        if not all(shape[1] == 0 for shape in partner_shapes):
            misses.append(f"{partner}: not on the west edge")

        # Seen from the next instance, an east shape must be the west shape, mirrored about the shared edge.
        landed = sorted((layer, width - x2, y1, width - x1, y2) for layer, x1, y1, x2, y2 in shapes)
        if landed != partner_shapes:
            misses.append(f"{name} -> {partner}: east {describe(shapes, scale)} against west {describe(partner_shapes, scale)}")
            continue
        layers.update(shape[0] for shape in shapes)
        offsets.extend(shape[2] / scale for shape in shapes)

    for name in sorted(west):
        bus, field = WEST.match(name).groups()
        if f"{bus}_out_{field}" not in east:
            misses.append(f"{name}: no east pin {bus}_out_{field}")

    # RESULT
    print(f"{path}: MACRO {macro_name} {width / scale:.3f} x {height / scale:.3f} um")
    print(f"{'side':<6} {'pins':>5}")
    print(f"{'east':<6} {len(east):>5}")
    print(f"{'west':<6} {len(west):>5}")
    if offsets:
        print(f"matched pairs: {len(offsets)} on {', '.join(f'{layer} ({count})' for layer, count in sorted(layers.items()))}, "
              f"offsets {min(offsets):.3f} to {max(offsets):.3f} um from the bottom edge")
    if misses:
        for miss in misses[:40]:
            print(f"  {miss}")
        if len(misses) > 40:
            print(f"  ... {len(misses) - 40} more")
        print(f"ABUTMENT FAIL: {len(misses)} misses")
        sys.exit(1)
    print("ABUTMENT PASS")


def describe(shapes, scale):
    return " ".join(f"{layer} ({x1 / scale:.3f} {y1 / scale:.3f}) ({x2 / scale:.3f} {y2 / scale:.3f})"
                    for layer, x1, y1, x2, y2 in shapes)


if __name__ == "__main__":
    main()
