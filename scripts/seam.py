import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

DRC_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc")
DECKS = {
    "main": os.path.join(DRC_DIR, "ihp-sg13g2.drc"),
    "extra": os.path.join(DRC_DIR, "rule_decks/sg13g2_maximal.drc"),
}


def fail(message):
    print(f"SEAM FAIL: {message}")
    sys.exit(1)


def macro_size(lef_path, name):
    with open(lef_path) as lef:
        text = lef.read()
    macro = re.search(rf"^\s*MACRO\s+{name}\s*$(.*?)^\s*END\s+{name}\s*$", text, re.M | re.S)
    if not macro:
        fail(f"no MACRO {name} in {lef_path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    if not size:
        fail(f"MACRO {name} has no SIZE")
    return float(size.group(1)), float(size.group(2))


def marker_box(text):
    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]
    if len(numbers) < 2 or len(numbers) % 2:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def read_markers(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"can't read {report}: {error}")
    items = root.find("items")
    categories = root.find("categories")
    if items is None or categories is None or not len(categories):
        fail(f"{report} has no rule categories or no items section")
    markers = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        values = [value.text or "" for value in item.iter("value")]
        boxes = [marker_box(value) for value in values]
        if not rule or not boxes or None in boxes:
            fail(f"{report}: unparsed marker {rule!r} {values!r}")
        markers.append((rule, (min(box[0] for box in boxes), min(box[1] for box in boxes),
                               max(box[2] for box in boxes), max(box[3] for box in boxes))))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell", default="usbl")
    parser.add_argument("--pitch", type=float, help="placement pitch of the row in um (default: the macro width)")
    parser.add_argument("--band", type=float, default=20.0, help="checked width each side of the seam in um")
    parser.add_argument("--margin", type=float, default=10.0, help="clip margin beyond the band in um")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    # ROW OF TWO
    width, height = macro_size(args.lef, args.cell)
    pitch = width if args.pitch is None else args.pitch
    layout = db.Layout()
    layout.read(args.gds)
    block = layout.cell(args.cell)
    if block is None:
        fail(f"no cell {args.cell} in {args.gds}")
    extent = block.dbbox()
    if abs(extent.left) > 1e-6 or abs(extent.bottom) > 1e-6 or extent.right > width + 1e-6 or extent.top > height + 1e-6:
        fail(f"{args.cell} extends over {extent}, outside the LEF outline 0 0 {width} {height}")
    row = layout.create_cell(f"{args.cell}_row")
    for index in range(2):
        row.insert(db.DCellInstArray(block.cell_index(), db.DTrans(index * pitch, 0.0)))

    # The kit's SRAM layouts are black boxes, as in sign-off: a marker wholly inside one of their outlines is
    # the kit's own and is listed apart. A marker that reaches out of an outline counts.
    macros = []
    for instance in block.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith("RM_IHPSG13_"):
            for index in range(2):
                outline = instance.dbbox().moved(index * pitch, 0.0)
                macros.append((name, outline))

    # CLIP
    # The clip reaches a margin beyond the band, because its cut lines leave slivers and open ends that break
    # width, area and enclosure rules.
    seam = pitch
    half = args.band + args.margin
    clip_box = db.DBox(seam - half, -1.0, seam + half, height + 1.0)
    clip_index = layout.clip(row.cell_index(), clip_box)
    clip = layout.cell(clip_index)
    clip.name = f"{args.cell}_seam"
    clip_gds = os.path.join(args.out, "seam_clip.gds")
    options = db.SaveLayoutOptions()
    options.add_cell(clip_index)
    layout.write(clip_gds, options)
    print(f"seam at x = {seam:.3f} um (pitch {pitch:.3f} um, macro {width:.3f} x {height:.3f} um)")
    print(f"clip {2 * half:.1f} x {height:.2f} um ({seam - half:.3f} to {seam + half:.3f}), "
          f"band {2 * args.band:.1f} um and a margin of {args.margin:.1f} um each side")

    # DRC
    # Density rules are left out: they are judged over windows of the whole chip, not of a clip.
    markers = []
    for name, deck in DECKS.items():
        if not os.path.isfile(deck):
            fail(f"no DRC deck {deck}")
        report = os.path.join(args.out, f"{name}.lyrdb")
        log = os.path.join(args.out, f"{name}.log")
        for stale in (report, log):
            if os.path.exists(stale):
                os.remove(stale)
        command = ["klayout", "-b", "-r", deck, "-rd", f"input={clip_gds}", "-rd", f"report={report}",
                   "-rd", f"topcell={clip.name}", "-rd", f"top_cell={clip.name}", "-rd", "run_mode=flat",
                   "-rd", f"threads={args.threads}", "-rd", f"log={log}", "-rd", "no_recommended=false"]
        with open(os.path.join(args.out, f"{name}.cmd"), "w") as record:
            record.write(" ".join(command) + "\n")
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(args.out, f"{name}.stdout"), "w") as record:
            record.write(result.stdout)
        if result.returncode != 0:
            fail(f"{name} deck exited with {result.returncode}, see {args.out}/{name}.stdout")
        if "completed in" not in result.stdout:
            fail(f"{name} deck did not report its end, see {args.out}/{name}.stdout")
        found = read_markers(report)
        print(f"deck {name}: {os.path.basename(deck)}, {len(found)} markers")
        markers.extend((name, rule, box) for rule, box in found)

    # JUDGE
    # A marker within half a micron of a cut line is the clip's own. Every other marker counts, unless it lies
    # wholly inside an SRAM outline.
    def place(box):
        if box[0] <= seam - half + 0.5 or box[2] >= seam + half - 0.5:
            return "cut"
        marker = db.DBox(*box)
        for name, outline in macros:
            if outline.contains(marker.p1) and outline.contains(marker.p2):
                return "macro"
        return "seam"

    places = [place(box) for deck, rule, box in markers]
    judged = [marker for marker, where in zip(markers, places) if where == "seam"]
    with open(os.path.join(args.out, "markers.txt"), "w") as listing:
        for where, (deck, rule, box) in sorted(zip(places, markers), key=lambda item: (item[0], item[1][1], item[1][2])):
            listing.write(f"{where} {deck} {rule} {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}\n")
    print(f"markers: {len(judged)} counted, {places.count('cut')} at the cut lines and "
          f"{places.count('macro')} inside SRAM outlines (kit layout), not counted")
    for name, outline in macros:
        if outline.right >= seam - half and outline.left <= seam + half:
            print(f"  {name} at {outline}, {outline.left - seam:+.3f} to {outline.right - seam:+.3f} um from the seam")
    inside = {}
    for (deck, rule, box), where in zip(markers, places):
        if where == "macro":
            inside[rule] = inside.get(rule, 0) + 1
    for rule, count in sorted(inside.items()):
        print(f"  inside SRAM outlines: {rule}: {count}")
    rules = {}
    for deck, rule, box in judged:
        rules.setdefault(rule, []).append(box)
    for rule, boxes in sorted(rules.items()):
        first = boxes[0]
        print(f"  {rule}: {len(boxes)}, first at ({first[0]:.3f} {first[1]:.3f}) ({first[2]:.3f} {first[3]:.3f}), "
              f"x - seam {first[0] - seam:+.3f} to {first[2] - seam:+.3f} um")
    if judged:
        print(f"SEAM FAIL: {len(judged)} markers, listed in {args.out}/markers.txt")
        sys.exit(1)
    print("SEAM PASS")


if __name__ == "__main__":
    main()
