#!/usr/bin/env python3
"""Compares the outline and every pin of a built LEF abstract with release 1.0's.

The chip's floorplan places four instances of the macro by release 1.0's abstract, so a later release keeps
its outline and every pin's name, direction, use, layer, shape and offset. The reference is read from the
release commit with git, or from a file. Exits 1 on any difference, and 2 when a file can't be read.
"""
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RELEASE_1_0 = "6b5fb0b"


def parse(text, source):
    """The macro's class, origin, size and foreign, and each pin's direction, use and port shapes."""
    macro = None
    outline = {}
    pins = {}
    pin = None
    layer = None
    in_port = False
    for number, raw in enumerate(text.splitlines(), 1):
        words = raw.split(";")[0].split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            if macro is not None:
                raise ValueError(f"{source}:{number}: a second MACRO {words[1]}")
            macro = words[1]
        elif macro is None:
            continue
        elif pin is None and key in ("CLASS", "ORIGIN", "SIZE", "FOREIGN", "SYMMETRY", "SITE"):
            outline[key] = " ".join(words[1:])
        elif key == "PIN":
            pin = words[1]
            if pin in pins:
                raise ValueError(f"{source}:{number}: pin {pin} twice")
            pins[pin] = {"DIRECTION": None, "USE": None, "shapes": []}
        elif pin is not None and key == "END" and len(words) > 1 and words[1] == pin:
            pin = None
            in_port = False
        elif pin is not None and key == "PORT":
            in_port = True
        elif pin is not None and in_port and key == "END":
            in_port = False
        elif pin is not None and key in ("DIRECTION", "USE") and not in_port:
            pins[pin][key] = " ".join(words[1:])
        elif pin is not None and in_port and key == "LAYER":
            layer = words[1]
        elif pin is not None and in_port and key in ("RECT", "POLYGON"):
            if layer is None:
                raise ValueError(f"{source}:{number}: a {key} without a LAYER")
            coordinates = tuple(round(float(word), 4) for word in words[1:] if re.match(r"^-?[\d.]+$", word))
            pins[pin]["shapes"].append((layer, key, coordinates))
    if macro is None:
        raise ValueError(f"{source}: no MACRO")
    for name, data in pins.items():
        data["shapes"].sort()
    return macro, outline, pins


def compare(reference, built):
    """The differences between two parsed abstracts, as lines."""
    differences = []
    macro_a, outline_a, pins_a = reference
    macro_b, outline_b, pins_b = built
    if macro_a != macro_b:
        differences.append(f"macro {macro_a} became {macro_b}")
    for key in sorted(set(outline_a) | set(outline_b)):
        if outline_a.get(key) != outline_b.get(key):
            differences.append(f"{key}: {outline_a.get(key)} became {outline_b.get(key)}")
    for name in sorted(set(pins_a) - set(pins_b)):
        differences.append(f"pin {name} is missing")
    for name in sorted(set(pins_b) - set(pins_a)):
        differences.append(f"pin {name} is new")
    for name in sorted(set(pins_a) & set(pins_b)):
        a, b = pins_a[name], pins_b[name]
        for key in ("DIRECTION", "USE"):
            if a[key] != b[key]:
                differences.append(f"pin {name}: {key} {a[key]} became {b[key]}")
        if a["shapes"] != b["shapes"]:
            differences.append(f"pin {name}: shapes {a['shapes'][:2]} became {b['shapes'][:2]}")
    return differences


def move_first_pin(text):
    """The LEF text with the first RECT of the first PIN moved up by 0.42 um."""
    start = text.index("  PIN ")
    match = re.compile(r"^(\s*RECT\s+)([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", re.M).search(text, start)
    if match is None:
        raise ValueError("no pin shape to move")
    x0, y0, x1, y1 = (float(match.group(i)) for i in range(2, 6))
    moved = f"{match.group(1)}{x0:.3f} {y0 + 0.42:.3f} {x1:.3f} {y1 + 0.42:.3f}"
    return text[:match.start()] + moved + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("built", nargs="?", default="build/views/usbl.lef", help="the built LEF")
    parser.add_argument("--commit", default=RELEASE_1_0, help="release commit whose views/usbl.lef is the reference")
    parser.add_argument("--reference", help="a reference LEF file, in place of the commit's")
    parser.add_argument("--moved-pin", action="store_true",
                        help="move the first pin shape of the built LEF by one row (0.42 um) before the comparison, "
                             "to see the check fail")
    args = parser.parse_args()
    try:
        if args.reference:
            source = args.reference
            reference_text = Path(args.reference).read_text()
        else:
            source = f"{args.commit}:views/usbl.lef"
            reference_text = subprocess.run(["git", "-C", str(ROOT), "show", source], check=True,
                                            capture_output=True, text=True).stdout
        built_text = Path(args.built).read_text()
        if args.moved_pin:
            built_text = move_first_pin(built_text)
        reference = parse(reference_text, source)
        built = parse(built_text, args.built)
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"LEF ERROR: {error}")
        return 2
    differences = compare(reference, built)
    shapes = sum(len(pin["shapes"]) for pin in reference[2].values())
    print(f"LEF {args.built} against {source}: outline {reference[1].get('SIZE')}, {len(reference[2])} pins, "
          f"{shapes} pin shapes")
    if not reference[2] or not shapes:
        print("LEF FAIL: the reference has no pins")
        return 1
    if differences:
        for line in differences[:20]:
            print(f"  {line}")
        print(f"LEF FAIL: {len(differences)} differences")
        return 1
    print("LEF PASS: outline and every pin equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
