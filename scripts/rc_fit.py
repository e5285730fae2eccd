#!/usr/bin/env python3
"""Fits per-micron wire capacitance and resistance for Metal2 to Metal5 to a routed and extracted layout.

Usage: rc_fit.py ROUTED.def EXTRACTED.spef

Reads the routed wire length of each net on each layer from the DEF and the net's total capacitance and
the sum of its resistors from the SPEF, and fits both by least squares over the nets of 100 um and more.
It prints the fit, the medians over nets that run mostly on one layer, and the ratio of extracted to
estimated capacitance for the kit's values and for flow/parasitics.tcl. The values in flow/parasitics.tcl
are this script's output on run C, rounded.
"""
import collections
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
# fF/um: the kit's set_layer_rc values, and flow/parasitics.tcl at nominal.
KIT = np.array([0.169121, 0.182832, 0.166454, 0.0857431])
PROJECT = np.array([0.145, 0.170, 0.165, 0.200])


def wire_lengths(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    lengths = collections.defaultdict(collections.Counter)
    for block in text[start:end].split(";\n"):
        match = re.search(r"^\s*-\s+(\S+)", block, re.M)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        for statement in re.split(r"\+ ROUTED|NEW", block)[1:]:
            words = statement.split()
            if not words:
                continue
            layer = words[0]
            previous = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                lengths[name][layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
                previous = point
    return lengths


def extracted(path):
    caps, resistance, names = {}, collections.Counter(), {}
    current, section, scale = None, None, 1000.0
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * {"PF": 1000.0, "FF": 1.0}[words[2].upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                current = names.get(words[1], words[1]).replace("\\", "")
                caps[current] = float(words[2]) * scale
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                words = line.split()
                if current is None and len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
                else:
                    section = None
            elif section == "res":
                words = line.split()
                if len(words) == 4:
                    resistance[current] += float(words[3])
    if not caps:
        sys.exit("rc_fit: no *D_NET in " + path)
    return caps, resistance


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lengths = wire_lengths(sys.argv[1])
    caps, resistance = extracted(sys.argv[2])
    rows, cap, res = [], [], []
    for name, value in caps.items():
        row = [lengths[name][layer] for layer in LAYERS] if name in lengths else None
        if row and sum(row) >= 100:
            rows.append(row)
            cap.append(value)
            res.append(resistance[name])
    if len(rows) < 100:
        sys.exit(f"rc_fit: only {len(rows)} nets of 100 um and more matched between DEF and SPEF")
    length, cap, res = np.array(rows), np.array(cap), np.array(res)
    total = length.sum(1)
    print(f"nets of 100 um and more: {len(cap)}")
    print("fit, fF/um:   " + "  ".join(f"{l} {v:.3f}" for l, v in zip(LAYERS, np.linalg.lstsq(length, cap, rcond=None)[0])))
    print("fit, ohm/um:  " + "  ".join(f"{l} {v:.3f}" for l, v in zip(LAYERS, np.linalg.lstsq(length, res, rcond=None)[0])))
    for index, layer in enumerate(LAYERS):
        mostly = length[:, index] / total > 0.7
        print(f"{layer}: {mostly.sum()} nets with 70% or more of their length on it, median "
              f"{np.median(cap[mostly] / total[mostly]):.3f} fF/um, {np.median(res[mostly] / total[mostly]):.3f} ohm/um")
    for shortest in (100, 500, 1000):
        chosen = total >= shortest
        print(f"nets of {shortest} um and more: {chosen.sum()}, mean {cap[chosen].sum() / total[chosen].sum():.3f} fF/um")
    for label, values in (("kit", KIT), ("parasitics.tcl", PROJECT)):
        ratio = cap / (length @ values)
        for shortest in (100, 500, 1000):
            chosen = total >= shortest
            print(f"extracted / estimate with the {label} values, nets of {shortest} um and more: median "
                  f"{np.median(ratio[chosen]):.2f}, 90th percentile {np.percentile(ratio[chosen], 90):.2f}, "
                  f"max {ratio[chosen].max():.2f}")


if __name__ == "__main__":
    main()
