#!/usr/bin/env python3

import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# TARGETS
UTILIZATION = 0.53
UTILIZATION_RANGE = (0.50, 0.70)
CORE_UM = (10.08, 11.34, 1281.12, 1791.72)
DIE_UM = (0.0, 0.0, 1291.20, 1803.06)
CHANNEL_UM = 40.0
ROW_UM = 3.78
REPLICA_BAND_UM = 60.0
CLOCK_CORNER_UM = 50.0
CHAINS = 8
OUTSIDE_CHAINS = (r"u_reset\.retime_q", r"u_bist\.scan_en_q")
# The spare flops of the layout (flow/spares.tcl) are not in the scan chains.
SPARE_FLOP = r"spare_r\d+c\d+_flop$"
TOP_LAYER = "Metal5"
BOTTOM_LAYER = "Metal2"

DUMP_TCL = r"""
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set out [open $::env(CHECK_JSON) w]

proc box { rect } {
  return "\[[$rect xMin], [$rect yMin], [$rect xMax], [$rect yMax]\]"
}

proc quoted { text } {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc net_name { iterm } {
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    return null
  }
  return [quoted [[$iterm getNet] getName]]
}

puts $out "\{\"dbu\": [$block getDbUnitsPerMicron], \"die\": [box [$block getDieArea]], \"core\": [box [$block getCoreArea]],"

# MACROS AND CELLS
set macros {}
set keepouts {}
set cell_area 0
set unplaced 0
set floating_supplies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr floating_supplies
    }
  }
  if { [$master isBlock] } {
    set halo [$inst getHalo]
    set halo_text [expr { $halo == "NULL" ? "null" : [box $halo] }]
    lappend macros "\{\"name\": [quoted [$inst getName]], \"master\": [quoted [$master getName]], \"orient\": \"[$inst getOrient]\", \"status\": \"[$inst getPlacementStatus]\", \"box\": [box [$inst getBBox]], \"halo\": $halo_text\}"
    set bbox [$inst getBBox]
    if { $halo != "NULL" } {
      lappend keepouts [list [expr { [$bbox xMin] - [$halo xMin] }] [expr { [$bbox yMin] - [$halo yMin] }] \
        [expr { [$bbox xMax] + [$halo xMax] }] [expr { [$bbox yMax] + [$halo yMax] }]]
    } else {
      lappend keepouts [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
  } else {
    set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
    if { ![$inst isPlaced] } {
      incr unplaced
    }
  }
}
set intruders {}
set row_ys {}
set rows_inside {}
foreach row [$block getRows] {
  set rbox [$row getBBox]
  dict set row_ys [$rbox yMin] 1
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if { [$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0 } {
      lappend rows_inside [quoted [$row getName]]
      break
    }
  }
}
set off_row 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set bbox [$inst getBBox]
  if { ![dict exists $row_ys [$bbox yMin]] } {
    incr off_row
  }
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if { [$bbox xMin] < $x1 && [$bbox xMax] > $x0 && [$bbox yMin] < $y1 && [$bbox yMax] > $y0 } {
      lappend intruders [quoted [$inst getName]]
      break
    }
  }
}
puts $out "\"macros\": \[[join $macros ,]\], \"cell_area\": $cell_area, \"unplaced\": $unplaced, \"floating_supplies\": $floating_supplies,"
puts $out "\"intruders\": \[[join $intruders ,]\], \"rows_inside\": \[[join $rows_inside ,]\], \"off_row\": $off_row,"

# PINS
set pins {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend shapes "\{\"layer\": \"[[$shape getTechLayer] getName]\", \"box\": [box $shape]\}"
    }
  }
  set net [$bterm getNet]
  set net_text [expr { $net == "NULL" ? "null" : [quoted [$net getName]] }]
  lappend pins "[quoted [$bterm getName]]: \{\"sig\": \"[$bterm getSigType]\", \"net\": $net_text, \"shapes\": \[[join $shapes ,]\]\}"
}
puts $out "\"pins\": \{[join $pins ,]\},"

# SCAN
set scan_flops {}
set plain_flops {}
set gates {}
set buffers {}
set retime {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if { [string match {u_reset.retime_q*} $name] && [$master findMTerm CLK] != "NULL" } {
    lappend retime "\{\"name\": [quoted $name], \"master\": [quoted [$master getName]]\}"
  }
  if { [$master isBlock] } {
    continue
  }
  set has_scd [expr { [$master findMTerm SCD] != "NULL" }]
  set has_sce [expr { [$master findMTerm SCE] != "NULL" }]
  if { $has_scd && $has_sce } {
    lappend scan_flops "\{\"name\": [quoted $name], \"scd\": [net_name [$inst findITerm SCD]], \"sce\": [net_name [$inst findITerm SCE]], \"q\": [net_name [$inst findITerm Q]]\}"
  } elseif { [$master findMTerm CLK] != "NULL" && [$master findMTerm GCLK] == "NULL" } {
    lappend plain_flops [quoted $name]
  } elseif { $has_sce } {
    lappend gates "\{\"name\": [quoted $name], \"sce\": [net_name [$inst findITerm SCE]]\}"
  } else {
    set cell [sta::find_liberty_cell [$master getName]]
    if { $cell != "NULL" && [$cell is_buffer] } {
      set input NULL
      set output NULL
      foreach iterm [$inst getITerms] {
        if { [$iterm getSigType] ne "SIGNAL" } {
          continue
        }
        if { [$iterm getIoType] eq "INPUT" } {
          set input $iterm
        } elseif { [$iterm getIoType] eq "OUTPUT" } {
          set output $iterm
        }
      }
      lappend buffers "\[[net_name $input], [net_name $output]\]"
    }
  }
}
puts $out "\"scan_flops\": \[[join $scan_flops ,]\], \"plain_flops\": \[[join $plain_flops ,]\], \"clock_gates\": \[[join $gates ,]\],"
puts $out "\"buffers\": \[[join $buffers ,]\], \"retime\": \[[join $retime ,]\],"

# SUPPLY LAYERS
set layers {}
foreach net [$block getNets] {
  set type [$net getSigType]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] } {
        continue
      }
      lappend layers "\[[quoted [$net getName]], \"$type\", \"[[$shape getTechLayer] getName]\"\]"
    }
  }
}
puts $out "\"supply_layers\": \[[join [lsort -unique $layers] ,]\]\}"
close $out
"""


def flow_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).split("#")[0].strip()
    return settings


def dump(odb):
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "dump.tcl")
        result = os.path.join(scratch, "dump.json")
        with open(script, "w") as handle:
            handle.write(DUMP_TCL)
        environment = dict(os.environ, CHECK_ODB=os.path.abspath(odb), CHECK_JSON=result)
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                             env=environment, capture_output=True, text=True, timeout=1200)
        if run.returncode != 0 or not os.path.exists(result):
            sys.stderr.write(run.stdout[-3000:] + run.stderr[-3000:])
            raise RuntimeError(f"openroad could not read {odb}")
        with open(result) as handle:
            return json.load(handle)


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1

    def check(self, name, function, *arguments):
        try:
            passed, detail = function(*arguments)
        except Exception as error:
            passed, detail = False, f"could not be evaluated ({type(error).__name__}: {error})"
        self.item(name, passed, detail)


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def pin_center(pin):
    x0, y0, x1, y1 = pin["shapes"][0]["box"]
    return (x0 + x1) / 2, (y0 + y1) / 2


def macro_role(macro):
    match = re.search(r"g_history\\?\[(\d)\\?\]", macro["name"])
    if match:
        return f"H{match.group(1)}"
    if macro["name"].startswith("u_replica."):
        return "R"
    return macro["name"]


# CHECKS
def check_utilization(data):
    x0, y0, x1, y1 = data["core"]
    core = (x1 - x0) * (y1 - y0)
    macros = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in data["macros"])
    utilization = (data["cell_area"] + macros) / core
    low, high = UTILIZATION_RANGE
    return low <= utilization <= high, (f"placed cells and macros {100 * utilization:.1f}% of the core, "
                                        f"{100 * (utilization - UTILIZATION):+.1f} points from the {100 * UTILIZATION:.0f}% "
                                        f"start (allowed {100 * low:.0f} to {100 * high:.0f}%)")


# The outline is the one frozen at RTL freeze, to the database unit.
def check_outline(data):
    dbu = data["dbu"]
    moved = [name for name, box, frozen in (("core", data["core"], CORE_UM), ("die", data["die"], DIE_UM))
             if any(abs(value - round(um * dbu)) > 0 for value, um in zip(box, frozen))]
    x0, y0, x1, y1 = (value / dbu for value in data["core"])
    die = [value / dbu for value in data["die"]]
    detail = (f"core {x1 - x0:.2f} x {y1 - y0:.2f} um at ({x0:.2f}, {y0:.2f}), die {die[2] - die[0]:.2f} x "
              f"{die[3] - die[1]:.2f} um")
    if moved:
        detail += f"; {' and '.join(moved)} moved from the frozen core 1271.04 x 1780.38 um and die 1291.20 x 1803.06 um"
    return not moved, detail


def check_placed(data):
    return data["unplaced"] == 0, f"{data['unplaced']} cells without a placement"


def check_supplies(data):
    count = data["floating_supplies"]
    return count == 0, f"{count} cell supply pins on no net"


def check_orientation(data):
    wanted = {"R": "R0", "H0": "R0", "H1": "R0", "H2": "R0", "H3": "R0", "H4": "MX"}
    found = {macro_role(m): m["orient"] for m in data["macros"]}
    wrong = [f"{role} is {found.get(role)}" for role, orient in wanted.items() if found.get(role) != orient]
    return not wrong and len(found) == 6, "; ".join(wrong) or "R and H0 to H3 R0, H4 MX, none rotated"


def check_macro_edges(data):
    dbu = data["dbu"]
    cx0, cy0, cx1, cy1 = data["core"]
    boxes = {macro_role(m): m["box"] for m in data["macros"]}
    faults = []
    if boxes["R"][3] != cy1:
        faults.append("R is not flush with the north core edge")
    if abs((boxes["R"][0] - cx0) - (cx1 - boxes["R"][2])) > dbu:
        faults.append("R is not centered")
    for role in ("H0", "H1"):
        if boxes[role][0] != cx0:
            faults.append(f"{role} is not flush with the west core edge")
    for role in ("H2", "H3"):
        if boxes[role][2] != cx1:
            faults.append(f"{role} is not flush with the east core edge")
    if boxes["H4"][1] != cy0:
        faults.append("H4 is not flush with the south core edge")
    if not boxes["H0"][1] > boxes["H1"][3] or boxes["H0"][1] != boxes["H2"][1] or boxes["H1"][1] != boxes["H3"][1]:
        faults.append("the history columns are not H0 over H1 and H2 over H3")
    if boxes["H4"][0] - cx0 < 200 * dbu:
        faults.append("H4 leaves under 200 um of the southwest corner")
    fixed = [macro_role(m) for m in data["macros"] if m["status"] not in ("FIRM", "LOCKED", "COVER")]
    if fixed:
        faults.append(f"not fixed: {', '.join(fixed)}")
    return not faults, "; ".join(faults) or "R north centered, H0 and H1 west, H2 and H3 east, H4 south, all fixed"


def check_keepouts(data):
    dbu = data["dbu"]
    channel = CHANNEL_UM * dbu
    cx0, cy0, cx1, cy1 = data["core"]
    faults = []
    for macro in data["macros"]:
        role = macro_role(macro)
        halo = macro["halo"]
        if halo is None:
            faults.append(f"{role} has no halo")
            continue
        left, bottom, right, top = halo
        x0, y0, x1, y1 = macro["box"]
        pins_north = macro["orient"] == "MX"
        sides = {"left": (left, x0 > cx0), "right": (right, x1 < cx1),
                 "back": (bottom if pins_north else top, (y0 > cy0) if pins_north else (y1 < cy1))}
        for side, (width, inside) in sides.items():
            if inside and width < channel:
                faults.append(f"{role} {side} halo {width / dbu:.1f} um")
        pin_side = top if pins_north else bottom
        if pin_side != round(ROW_UM * dbu):
            faults.append(f"{role} has a {pin_side / dbu:.2f} um halo on its pin side, not one row")
    macros = data["macros"]
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first["box"], second["box"]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if max(gap_x, gap_y) < channel:
                faults.append(f"{macro_role(first)} and {macro_role(second)} {max(gap_x, gap_y) / dbu:.1f} um apart")
    if data["rows_inside"]:
        faults.append(f"{len(data['rows_inside'])} rows reach into SRAM keep-outs, such as {data['rows_inside'][0]}")
    legalized = data["off_row"] == 0
    if legalized and data["intruders"]:
        faults.append(f"{len(data['intruders'])} cells inside SRAM keep-outs, such as {data['intruders'][0]}")
    stage = "legalized, no cell inside" if legalized else (
        f"not yet legalized, {len(data['intruders'])} cells overlap keep-outs where no row can take them")
    return not faults, "; ".join(faults) or f"{CHANNEL_UM:.0f} um channels on sides and backs, one row on pin sides, no row inside, {stage}"


def check_replica_band(data):
    dbu = data["dbu"]
    boxes = {macro_role(m): m for m in data["macros"]}
    replica = boxes["R"]["box"]
    below = []
    for role in ("H0", "H2"):
        box = boxes[role]["box"]
        halo_top = boxes[role]["halo"][3] if boxes[role]["halo"] else 0
        if box[0] < replica[2] and box[2] > replica[0]:
            below.append(replica[1] - (box[3] + halo_top))
    band = min(below) / dbu if below else float("inf")
    return band >= REPLICA_BAND_UM, f"{band:.1f} um of rows under the replica SRAM across its width"


def check_pins(data):
    dbu = data["dbu"]
    dx0, dy0, dx1, dy1 = data["die"]
    pins = {name: pin for name, pin in data["pins"].items() if pin["sig"] == "SIGNAL"}
    west = sorted((n for n in pins if n.startswith(("smp_in_", "chain_in_"))), key=bit_order)
    east = sorted((n for n in pins if n.startswith(("smp_out_", "chain_out_"))), key=bit_order)
    south = [n for n in pins if n not in west and n not in east]
    faults = []
    unplaced = [n for n in pins if not pins[n]["shapes"]]
    if unplaced:
        return False, f"{len(unplaced)} pins unplaced, such as {unplaced[0]}"
    for name in west:
        x0, y0, x1, y1 = pins[name]["shapes"][0]["box"]
        if x0 != dx0 or pins[name]["shapes"][0]["layer"] != "Metal3":
            faults.append(f"{name} not on the west edge on Metal3")
    for name in east:
        x0, y0, x1, y1 = pins[name]["shapes"][0]["box"]
        if x1 != dx1 or pins[name]["shapes"][0]["layer"] != "Metal3":
            faults.append(f"{name} not on the east edge on Metal3")
    for name in south:
        x0, y0, x1, y1 = pins[name]["shapes"][0]["box"]
        if y0 != dy0 or pins[name]["shapes"][0]["layer"] != "Metal2":
            faults.append(f"{name} not on the south edge on Metal2")
    twins = 0
    for name in west:
        twin = name.replace("_in_", "_out_", 1)
        if twin not in pins:
            faults.append(f"{name} has no east twin")
            continue
        a, b = pins[name]["shapes"][0]["box"], pins[twin]["shapes"][0]["box"]
        if (a[1], a[3]) != (b[1], b[3]) or (a[2] - a[0]) != (b[2] - b[0]):
            faults.append(f"{name} and {twin} differ in height or shape")
        else:
            twins += 1
    band = [pin_center(pins[n])[1] for n in west]
    for macro in data["macros"]:
        if min(band) < macro["box"][3] and max(band) > macro["box"][1]:
            faults.append(f"the west-east band crosses {macro_role(macro)}")
    clock_x = pin_center(pins["clk"])[0]
    if clock_x - dx0 > CLOCK_CORNER_UM * dbu or any(pin_center(pins[n])[0] < clock_x for n in south if n != "clk"):
        faults.append("clk is not the south pin at the southwest corner")
    detail = (f"{len(west)} west and {len(east)} east pins on Metal3, {twins} at equal heights "
              f"({min(band) / dbu:.1f} to {max(band) / dbu:.1f} um), {len(south)} south pins on Metal2, "
              f"clk {(clock_x - dx0) / dbu:.1f} um from the southwest corner")
    return not faults, "; ".join(faults[:4]) or detail


def check_chains(data):
    flops = {f["name"]: f for f in data["scan_flops"]}
    by_scd = {}
    for flop in data["scan_flops"]:
        by_scd.setdefault(flop["scd"], []).append(flop)
    through = {}
    for input_net, output_net in data["buffers"]:
        through.setdefault(input_net, []).append(output_net)
    pins = data["pins"]

    def reach(net, seen):
        # nets that a net drives through buffers
        found = [net]
        for output_net in through.get(net, []):
            if output_net not in seen:
                seen.add(output_net)
                found += reach(output_net, seen)
        return found

    in_chain = set()
    lengths = []
    faults = []
    for chain in range(CHAINS):
        start = pins.get(f"scan_in[{chain}]", {}).get("net")
        end = pins.get(f"scan_out[{chain}]", {}).get("net")
        net, length, closed = start, 0, False
        while net is not None:
            nets = reach(net, {net})
            if end in nets:
                closed = True
                break
            nxt = [f for n in nets for f in by_scd.get(n, [])]
            if len(nxt) != 1 or nxt[0]["name"] in in_chain:
                break
            in_chain.add(nxt[0]["name"])
            length += 1
            net = nxt[0]["q"]
        lengths.append(length)
        if not closed:
            faults.append(f"chain {chain} breaks after {length} flops")
    missing = len(flops) - len(in_chain)
    if missing:
        faults.append(f"{missing} scan flops in no chain")
    retime = data["retime"]
    if len(retime) != 2:
        faults.append(f"{len(retime)} reset retiming flops found, 2 expected")
    for flop in retime:
        if flop["name"] in flops:
            faults.append(f"{flop['name']} is a scan flop")
    spares = [name for name in data["plain_flops"] if re.match(SPARE_FLOP, name)]
    outside = [name for name in data["plain_flops"] if name not in spares]
    stray = [name for name in outside if not any(re.match(p, name) for p in OUTSIDE_CHAINS)]
    if stray:
        faults.append(f"{len(stray)} flops without scan, such as {stray[0]}")
    detail = (f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {len(in_chain)} flops in all, "
              f"outside: {', '.join(sorted(outside))} and {len(spares)} spare flops")
    return not faults, "; ".join(faults[:4]) or detail


def check_scan_enable(data):
    pins = data["pins"]
    through = {}
    for input_net, output_net in data["buffers"]:
        through.setdefault(input_net, []).append(output_net)
    enable = {pins["scan_en"]["net"]}
    frontier = list(enable)
    while frontier:
        for output_net in through.get(frontier.pop(), []):
            if output_net not in enable:
                enable.add(output_net)
                frontier.append(output_net)
    flops = [f["name"] for f in data["scan_flops"] if f["sce"] not in enable]
    gates = [g["name"] for g in data["clock_gates"] if g["sce"] not in enable]
    faults = []
    if flops:
        faults.append(f"{len(flops)} scan flops with SCE off scan_en, such as {flops[0]}")
    if gates:
        faults.append(f"{len(gates)} clock gates with SCE off scan_en, such as {gates[0]}")
    return not faults, "; ".join(faults) or f"SCE of {len(data['scan_flops'])} flops and {len(data['clock_gates'])} clock gates on scan_en"


def check_layers(data, settings):
    faults = []
    for name, frozen in (("CORE_AREA", CORE_UM), ("DIE_AREA", DIE_UM)):
        values = settings.get(name, "").split()
        if len(values) != 4 or any(abs(float(value) - um) > 1e-6 for value, um in zip(values, frozen)):
            faults.append(f"{name} is '{settings.get(name, '')}'")
    if settings.get("MAX_ROUTING_LAYER") != TOP_LAYER:
        faults.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}")
    if settings.get("MIN_ROUTING_LAYER") != BOTTOM_LAYER:
        faults.append(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    signal_layers = {s["layer"] for p in data["pins"].values() if p["sig"] == "SIGNAL" for s in p["shapes"]}
    high = signal_layers - {"Metal2", "Metal3"}
    if high:
        faults.append(f"signal pins on {', '.join(sorted(high))}")
    supply_pins = {s["layer"] for p in data["pins"].values() if p["sig"] in ("POWER", "GROUND") for s in p["shapes"]}
    if supply_pins != {"TopMetal1"}:
        faults.append(f"supply pins on {', '.join(sorted(supply_pins)) or 'nothing'}")
    grid = {layer for _, _, layer in data["supply_layers"]}
    if "TopMetal2" in grid:
        faults.append("the grid uses TopMetal2")
    detail = (f"frozen outline, signals {BOTTOM_LAYER} to {TOP_LAYER}, "
              f"grid on {', '.join(sorted(grid))}, supply pins on TopMetal1")
    return not faults, "; ".join(faults) or detail


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: check_floorplan.py PLACED.odb [flow/config.mk]")
    odb = sys.argv[1]
    config = sys.argv[2] if len(sys.argv) == 3 else os.path.join(ROOT, "flow", "config.mk")
    report = Report()
    try:
        settings = flow_settings(config)
        data = dump(odb)
    except Exception as error:
        report.item("database", False, str(error))
        print("FLOORPLAN CHECK FAIL")
        sys.exit(1)

    report.check("outline", check_outline, data)
    report.check("utilization", check_utilization, data)
    report.check("placement", check_placed, data)
    report.check("supply pins", check_supplies, data)
    report.check("macro orientation", check_orientation, data)
    report.check("macro placement", check_macro_edges, data)
    report.check("sram keep-outs", check_keepouts, data)
    report.check("replica band", check_replica_band, data)
    report.check("pins", check_pins, data)
    report.check("scan chains", check_chains, data)
    report.check("scan enable", check_scan_enable, data)
    report.check("flow settings", check_layers, data, settings)

    print("FLOORPLAN CHECK " + ("FAIL" if report.failed else "PASS"))
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
