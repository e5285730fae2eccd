import argparse
import os
import re
import sys

import klayout.db as db


def fail(message):
    sys.exit(f"ANTENNA FAIL: {message}")


def read_cell_pins(paths):
    # {(macro, pin): {"gate": um2, "diff": um2}}; a pin with entries on several layers keeps the largest.
    pins = {}
    for path in paths:
        with open(path) as lef:
            text = re.sub(r"#.*", "", lef.read())
        for macro, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                areas = {}
                for kind, value in re.findall(r"ANTENNA(GATE|DIFF)AREA\s+([\d.eE+-]+)", pin_body):
                    key = kind.lower()
                    areas[key] = max(areas.get(key, 0.0), float(value))
                pins[(macro, pin)] = areas
    return pins


def read_ports(path):
    ports = {}
    scale = None
    port = None
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = int(words[1])
            elif words[0] == "PORT":
                port = {"direction": words[2], "pins": [], "metal": {}, "cut": {}}
                ports[words[1]] = port
            elif words[0] == "PIN" and port is not None:
                port["pins"].append((words[1], words[2], words[3]))
            elif words[0] in ("METAL", "CUT") and port is not None:
                box = db.Box(*(int(value) for value in words[2:6]))
                port[words[0].lower()].setdefault(words[1], db.Region()).insert(box)
            elif words[0] == "END":
                port = None
            else:
                fail(f"{path} line {number}: unparsed '{line.strip()}'")
    if scale is None or not ports:
        fail(f"{path} holds no UNITS or no PORT")
    return scale, ports


def layer_order(name):
    match = re.match(r"(Metal|Via|TopMetal|TopVia)(\d+)$", name)
    if not match:
        return (9, name)
    rank = {"Metal": 0, "Via": 0, "TopMetal": 1, "TopVia": 1}[match.group(1)]
    return (rank, int(match.group(2)), name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract LEF, annotated in place")
    parser.add_argument("--ports", required=True)
    parser.add_argument("--cell", default="usbl")
    parser.add_argument("cell_lefs", nargs="+")
    args = parser.parse_args()

    cell_pins = read_cell_pins(args.cell_lefs)
    scale, ports = read_ports(args.ports)
    square = float(scale * scale)

    with open(args.lef) as lef:
        text = lef.read()
    if "ANTENNA" in text:
        fail(f"{args.lef} already holds antenna data")
    macro = re.search(rf"^\s*MACRO\s+{args.cell}\s*$.*?^\s*END\s+{args.cell}\s*$", text, re.M | re.S)
    if not macro:
        fail(f"no MACRO {args.cell} in {args.lef}")

    # PIN STATEMENTS
    annotated = 0
    figures = {"gate": [], "diff": [], "metal": []}
    unconnected = []

    def annotate(match):
        nonlocal annotated
        name, body = match.group(2), match.group(3)
        if not re.search(r"USE\s+SIGNAL\s*;", body):
            return match.group(0)
        if name not in ports:
            fail(f"LEF pin {name} is not in {args.ports}")
        port = ports.pop(name)
        layers = re.findall(r"LAYER\s+(\S+)\s*;", body)
        if not layers:
            fail(f"LEF pin {name} has no shape")
        pin_layer = layers[0]

        gate = diff = 0.0
        for master, terminal, direction in port["pins"]:
            if (master, terminal) not in cell_pins:
                fail(f"{name}: no LEF pin {master}/{terminal} among the cell LEFs")
            areas = cell_pins[(master, terminal)]
            if direction == "INPUT" and "gate" not in areas and "diff" not in areas:
                fail(f"{name}: input {master}/{terminal} has no ANTENNAGATEAREA")
            if direction == "OUTPUT" and "diff" not in areas:
                fail(f"{name}: output {master}/{terminal} has no ANTENNADIFFAREA")
            gate += areas.get("gate", 0.0)
            diff += areas.get("diff", 0.0)
        if not port["pins"]:
            unconnected.append(name)

        indent = "    "
        lines = []
        for layer in sorted(port["metal"], key=layer_order):
            area = port["metal"][layer].merged().area() / square
            lines.append(f"{indent}ANTENNAPARTIALMETALAREA {area:.4f} LAYER {layer} ;")
            figures["metal"].append(area)
        for layer in sorted(port["cut"], key=layer_order):
            area = port["cut"][layer].merged().area() / square
            lines.append(f"{indent}ANTENNAPARTIALCUTAREA {area:.4f} LAYER {layer} ;")
        if diff > 0.0:
            lines.append(f"{indent}ANTENNADIFFAREA {diff:.4f} LAYER {pin_layer} ;")
            figures["diff"].append(diff)
        if gate > 0.0:
            lines.append(f"{indent}ANTENNAMODEL OXIDE1 ;")
            lines.append(f"{indent}  ANTENNAGATEAREA {gate:.4f} LAYER {pin_layer} ;")
            figures["gate"].append(gate)
        annotated += 1

        # The kit's LEFs state antenna data after USE and before PORT, and so does this one.
        use = re.search(r"^.*USE\s+SIGNAL\s*;.*$\n", body, re.M)
        return match.group(1) + body[:use.end()] + "\n".join(lines) + "\n" + body[use.end():] + match.group(4)

    body = re.sub(r"(^\s*PIN\s+(\S+)\s*$\n)(.*?)(^\s*END\s+\2\s*$)", annotate, macro.group(0), flags=re.M | re.S)
    if ports:
        fail(f"{len(ports)} signal ports have no LEF pin: {sorted(ports)[:10]}")

    result = text[:macro.start()] + body + text[macro.end():]
    temporary = args.lef + ".tmp"
    with open(temporary, "w") as lef:
        lef.write(result)
    os.replace(temporary, args.lef)

    def span(values):
        return f"{min(values):.4f} to {max(values):.4f} um2" if values else "none"

    print(f"ANTENNA {annotated} signal pins in {args.lef}: gate area {len(figures['gate'])} pins, {span(figures['gate'])}; "
          f"diffusion area {len(figures['diff'])} pins, {span(figures['diff'])}; "
          f"partial metal {len(figures['metal'])} layer entries, {span(figures['metal'])}")
    if unconnected:
        print(f"ANTENNA no cell pin on {len(unconnected)} ports: {' '.join(unconnected[:20])}")

    # READ BACK
    layout = db.Layout()
    try:
        layout.read(args.lef)
    except RuntimeError as error:
        fail(f"KLayout can't read {args.lef}: {error}")
    cell = layout.cell(args.cell)
    if cell is None:
        fail(f"KLayout finds no cell {args.cell} in {args.lef}")
    print(f"LEF read back by KLayout: cell {args.cell}, extent {cell.dbbox()}")


if __name__ == "__main__":
    main()
