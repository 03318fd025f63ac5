#!/usr/bin/env python3
"""Hold the placed layout and the flow's settings to the floorplan and scan rules of the plan."""

import argparse
import os
import re
import subprocess
import sys

ASPECT = 1.5
CHAINS = 8
BAND_MIN = 90.0
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
KEEPOUT_LAYERS = SIGNAL_LAYERS + ["TopMetal1"]
REACH_STEP = 5.0

# Plans by implementation. Each column lists its macros from the top down,
# with the orientation that turns the pins toward the band and what lies
# below the macro: a band, a plain gap or nothing.
PLANS = {
    "cse": {
        "source": "as at RTL freeze",
        "outline": (2523.36, 1682.10),
        "die": None,
        "keepout": 563.22,
        "keepout_share": 1.0 / 3.0,
        "utilization_band": (0.50, 0.54),
        "columns": {
            "west": [("u_pss_bank0", "N", "band"), ("u_pss_bank1", "FS", "gap"),
                     ("u_pss_bank2", "N", "band"), ("u_pss_bank3", "FS", None)],
            "east": [("u_pss_bank4", "N", "band"), ("u_sss_bank", "FS", "gap"),
                     ("u_pbch_ring0", "N", "band"), ("u_pbch_ring1", "FS", None)],
        },
        "equal_bands": ("west", "east"),
        "column_share": 2.0 / 3.0,
        "west_ports": None,
        "settings": {},
        "spare_reach": None,
    },
    "cse_compact": {
        "source": "as in the compact plan",
        "outline": (2256.96, 1504.44),
        "die": (2267.04, 1515.78),
        "keepout": 563.22,
        "keepout_share": None,
        "utilization_band": (0.63, 0.67),
        "columns": {
            "west": [("u_pss_bank0", "N", "band"), ("u_pss_bank1", "FS", "gap"),
                     ("u_pss_bank2", "N", "band"), ("u_pss_bank3", "FS", "gap"),
                     ("u_pss_bank4", "N", "band")],
            "east": [("u_sss_bank", "N", "band"), ("u_pbch_ring0", "N", "band"),
                     ("u_pbch_ring1", "FS", None)],
        },
        "equal_bands": ("west",),
        "column_share": None,
        "west_ports": (46, 2.52),
        "settings": {"utilization_band": "0.63 0.67", "spare_layout": "bands", "spare_reach": "250"},
        "spare_reach": 250.0,
    },
}
WEST_PORTS = r"rf_clk|rf_rst_n|smp_.*|scan_clk|test_mode|scan_en|scan_in.*|scan_out.*"
STATUS_PORTS = r"st_.*"
LINK_PORTS = r"core_clk|core_rst_n|re_.*"
SOFTBIT_PORTS = r"sb_.*"
SYNC_FIRST = re.compile(r"(.*[./])stage1(\\?\[\d+\\?\])?(\$.*)?$")


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, condition, text):
        print(("PASS  " if condition else "FAIL  ") + text)
        if not condition:
            self.count += 1


def tcl_settings(path, implementation):
    """The flow's settings as the named implementation reads them."""
    listing = "foreach name [lsort [info globals]] { if {![array exists ::$name]} { puts \"$name\\t[string map {\\n { }} [set ::$name]]\" } }\n"
    script = f"source {{{path}}}\n" + listing
    environment = dict(os.environ, FLOW_IMPL=implementation)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True, env=environment).stdout
    return dict(line.split("\t", 1) for line in text.splitlines() if "\t" in line)


def read_lef(paths):
    """Sizes, classes and pin directions of the macros."""
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """The parts of a DEF that the rules need, in microns."""
    design = {"components": {}, "pins": {}, "blockages": [], "special": [], "nets": {}, "routed_layers": set(), "rows": []}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
            elif words[0] == "ROW":
                x, y = float(words[3]), float(words[4])
                count = int(words[words.index("DO") + 1]) if "DO" in words else 1
                step = float(words[words.index("STEP") + 1]) if "STEP" in words else 0.0
                design["rows"].append((x, y, x + count * step))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement += words
        if words[-1] != ";":
            continue
        handle(design, section, statement)
        statement = []
    scale = 1.0 / design["dbu"]
    design["die"] = [value * scale for value in design["die"]]
    design["rows"] = [tuple(value * scale for value in row) for row in design["rows"]]
    for component in design["components"].values():
        component["at"] = tuple(value * scale for value in component["at"])
    for pin in design["pins"].values():
        pin["shapes"] = [(layer, tuple(value * scale for value in box)) for layer, box in pin["shapes"]]
    design["blockages"] = [(layer, tuple(value * scale for value in box)) for layer, box in design["blockages"]]
    design["special"] = [(layer, tuple(value * scale for value in box)) for layer, box in design["special"]]
    return design


def handle(design, section, words):
    if section == "COMPONENTS" and words[0] == "-":
        name, master = unescape(words[1]), words[2]
        at, orient = (0, 0), None
        if "(" in words:
            index = words.index("(")
            at = (float(words[index + 1]), float(words[index + 2]))
            orient = words[index + 4]
        design["components"][name] = {"master": master, "at": at, "orient": orient}
    elif section == "PINS" and words[0] == "-":
        pin = {"net": unescape(words[words.index("NET") + 1]) if "NET" in words else None,
               "use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL",
               "direction": words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None, "shapes": []}
        ports = " ".join(words).split("+ PORT") if "PORT" in words else [" ".join(words)]
        for port in ports:
            rects = re.findall(r"LAYER (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                continue
            x, y, orient = float(place.group(1)), float(place.group(2)), place.group(3)
            for layer, *box in rects:
                lx, ly, ux, uy = map(float, box)
                if orient in ("S", "FS"):
                    ly, uy = -uy, -ly
                if orient in ("S", "FN"):
                    lx, ux = -ux, -lx
                if orient in ("E", "W", "FE", "FW"):
                    lx, ly, ux, uy = ly, lx, uy, ux
                pin["shapes"].append((layer, (x + lx, y + ly, x + ux, y + uy)))
        design["pins"][unescape(words[1])] = pin
    elif section == "BLOCKAGES" and words[0] == "-":
        text = " ".join(words)
        layer = re.search(r"LAYER (\S+)", text)
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            design["blockages"].append((layer.group(1) if layer else "PLACEMENT", tuple(map(float, box))))
    elif section == "SPECIALNETS" and words[0] == "-":
        text = " ".join(words)
        for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
            match = re.match(r"\s*(\S+) (\d+)(.*)", part)
            if not match:
                continue
            layer, width, rest = match.group(1), float(match.group(2)), match.group(3)
            points, last = [], None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest):
                point = (float(x) if x != "*" else last[0], float(y) if y != "*" else last[1])
                points.append(point)
                last = point
            # Special wires end flush at their points, as the database reads
            # them, and take the width across their run only.
            half = width / 2
            for start, end in zip(points, points[1:]):
                across_x = half if start[0] == end[0] else 0.0
                across_y = half if start[1] == end[1] else 0.0
                design["special"].append((layer, (min(start[0], end[0]) - across_x, min(start[1], end[1]) - across_y,
                                                  max(start[0], end[0]) + across_x, max(start[1], end[1]) + across_y)))
    elif section == "NETS" and words[0] == "-":
        text = " ".join(words)
        net = unescape(words[1])
        connections = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
        design["nets"][net] = [(unescape(a), b) for a, b in connections]
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", text):
            design["routed_layers"].add(layer)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(a, b, tolerance):
    return a[0] <= b[0] + tolerance and a[1] <= b[1] + tolerance and a[2] >= b[2] - tolerance and a[3] >= b[3] - tolerance


def netlist_area(path, masters):
    """Cell and macro area of a hierarchical netlist, each module once per instance."""
    modules, current = {}, None
    for line in open(path):
        header = re.match(r"\s*module\s+(\S+?)\s*\(", line)
        if header:
            current = modules.setdefault(header.group(1), [])
            continue
        if re.match(r"\s*endmodule", line):
            current = None
            continue
        instance = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
        if current is not None and instance and instance.group(1) not in ("module", "input", "output", "wire", "assign"):
            current.append(instance.group(1))

    def area(module):
        cells = macros = 0.0
        for kind in modules[module]:
            if kind in modules:
                inner = area(kind)
                cells, macros = cells + inner[0], macros + inner[1]
            elif kind in masters:
                width, height = masters[kind]["size"]
                if kind == SRAM:
                    macros += width * height
                else:
                    cells += width * height
        return cells, macros

    top = [name for name in modules if not any(name in kinds for kinds in modules.values())]
    return area(top[0])


def same_values(found, wanted):
    """Settings equal word by word, numbers by value."""
    found, wanted = found.split(), wanted.split()
    if len(found) != len(wanted):
        return False
    for a, b in zip(found, wanted):
        try:
            if abs(float(a) - float(b)) > 1e-9:
                return False
        except ValueError:
            if a != b:
                return False
    return True


def spare_clusters(components, masters, prefix, kinds):
    """Boxes of the spare cells by cluster, for the clusters that hold every kind, and the count of the others."""
    by_cluster = {}
    for name, comp in components.items():
        match = re.fullmatch(re.escape(prefix) + r"(c\d+_r\d+)_(\w+)", name)
        if not match or comp["master"] != "sg13g2_" + match.group(2) or comp["master"] not in masters:
            continue
        width, height = masters[comp["master"]]["size"]
        x, y = comp["at"]
        by_cluster.setdefault(match.group(1), {})[match.group(2)] = (x, y, x + width, y + height)
    whole = [[cells[kind] for kind in kinds] for cells in by_cluster.values() if set(kinds) <= cells.keys()]
    return whole, len(by_cluster) - len(whole)


def spare_reach(rows, row_height, clusters):
    """The row point farthest from its nearest whole cluster, and that distance.

    A point's distance to a cluster is the Manhattan distance to the farthest
    of its kinds. Along one row it is max(A, B - x, x - C), so each cluster
    reduces to three numbers per row.
    """
    worst, worst_point = -1.0, None
    for lx, ly, ux in rows:
        y = ly + 0.5 * row_height
        terms = []
        for boxes in clusters:
            dy = [max(0.0, box[1] - y, y - box[3]) for box in boxes]
            terms.append((max(dy), max(d + box[0] for d, box in zip(dy, boxes)), min(box[2] - d for d, box in zip(dy, boxes))))
        terms.sort()
        steps = int((ux - lx) / REACH_STEP)
        for x in [lx + k * REACH_STEP for k in range(steps + 1)] + [ux]:
            best = float("inf")
            for a, b, c in terms:
                if a >= best:
                    break
                best = min(best, max(a, b - x, x - c))
            if best > worst:
                worst, worst_point = best, (x, y)
    return worst, worst_point


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--impl", required=True, choices=sorted(PLANS), help="the implementation whose plan applies")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist, for the starting utilization")
    parser.add_argument("--lef", nargs="+", required=True)
    options = parser.parse_args()

    plan = PLANS[options.impl]
    result = Failures()
    settings = tcl_settings(options.config, options.impl)
    if settings.get("flow_impl") != options.impl:
        sys.exit(f"FAILED: the settings read are those of {settings.get('flow_impl')}, not {options.impl}")
    masters = read_lef(options.lef)
    design = read_def(options.def_file)
    components = design["components"]
    row = float(settings["row_height"])

    # Settings of the flow
    low, high = settings["signal_layers"].split("-")
    outline = (float(settings["core_width"]), float(settings["core_height"]))
    result.check(outline == plan["outline"] and float(settings["keepout"]) == plan["keepout"],
                 f"flow settings: core {outline[0]:.2f} x {outline[1]:.2f} um and keep-out {float(settings['keepout']):.2f} um {plan['source']}")
    result.check(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and int(settings["scan_chains"]) == CHAINS,
                 f"flow settings: signal layers {settings['signal_layers']}, {settings['scan_chains']} scan chains")
    result.check(settings["pin_layer_south"] in SIGNAL_LAYERS and settings["pin_layer_west"] in SIGNAL_LAYERS,
                 f"flow settings: pins on {settings['pin_layer_south']} and {settings['pin_layer_west']}")
    if plan["settings"]:
        found = {name: settings.get(name, "none") for name in plan["settings"]}
        same = all(same_values(found[name], value) for name, value in plan["settings"].items())
        result.check(same, "flow settings: " + ", ".join(f"{name} {value}" for name, value in found.items()) + f" {plan['source']}")

    # Outline
    sram_comps = {name: comp for name, comp in components.items() if comp["master"] == SRAM}
    cells = [comp for comp in components.values() if masters.get(comp["master"], {}).get("class") == "CORE"]
    core_lx = min(comp["at"][0] for comp in cells + list(sram_comps.values()))
    rows_y = [comp["at"][1] for comp in cells]
    core_ly = min(rows_y + [comp["at"][1] for comp in sram_comps.values()])
    placement = [box for layer, box in design["blockages"] if layer == "PLACEMENT"]
    die = design["die"]
    margins = [float(settings[name]) for name in ("core_margin_x", "core_margin_y", "core_margin_east", "core_margin_north")]
    core = (die[0] + margins[0], die[1] + margins[1], die[2] - margins[2], die[3] - margins[3])
    width, height = core[2] - core[0], core[3] - core[1]
    if plan["die"]:
        die_size = (die[2] - die[0], die[3] - die[1])
        result.check(all(abs(a - b) < 0.005 for a, b in zip(die_size, plan["die"])),
                     f"die {die_size[0]:.2f} x {die_size[1]:.2f} um, core margins {margins[0]:.2f} west, {margins[2]:.2f} east, "
                     f"{margins[1]:.2f} south and {margins[3]:.2f} north")
    result.check(core[0] <= core_lx + 1e-3 and core[1] <= core_ly + 1e-3, "cells and macros lie inside the core")
    result.check(abs(width / height - ASPECT) < 0.01, f"core {width:.2f} x {height:.2f} um, {width / height:.3f}:1 wide")
    side = plan["keepout_share"] * height if plan["keepout_share"] else plan["keepout"]
    keepout = (core[2] - side, core[3] - side, core[2], core[3])
    keepout_area = (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    usable = width * height - keepout_area
    start_cells, start_macros = netlist_area(options.netlist, masters)
    start = (start_cells + start_macros) / usable
    band_low, band_high = plan["utilization_band"]
    result.check(band_low <= start <= band_high,
                 f"starting utilization {100 * start:.1f}% (synthesized cells {start_cells:.0f} um2 and macros {start_macros:.0f} um2 over the core less the keep-out)")
    placed_cells = sum(masters[comp["master"]]["size"][0] * masters[comp["master"]]["size"][1] for comp in cells)
    macro_area = sum(masters[SRAM]["size"][0] * masters[SRAM]["size"][1] for _ in sram_comps)
    print(f"INFO  placed utilization {100 * (placed_cells + macro_area) / usable:.1f}% by the plan, "
          f"{100 * (placed_cells + macro_area) / (width * height):.1f}% over the whole core")

    # Keep-out
    result.check(any(covers(box, keepout, row) for box in placement), "keep-out: placement blockage over the north-east square")
    for layer in KEEPOUT_LAYERS:
        result.check(any(name == layer and covers(box, keepout, row) for name, box in design["blockages"]), f"keep-out: routing blockage on {layer}")
    inside = [name for name, comp in components.items() if masters.get(comp["master"])
              and overlaps(keepout, (*comp["at"], comp["at"][0] + masters[comp["master"]]["size"][0], comp["at"][1] + masters[comp["master"]]["size"][1]))]
    result.check(not inside, f"keep-out: no instance inside ({len(inside)} found)")
    supply_in = [box for layer, box in design["special"] if overlaps(box, keepout)]
    supply_in += [box for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND") for layer, box in pin["shapes"] if overlaps(box, keepout)]
    result.check(not supply_in, f"keep-out: the power grid stops at its edge ({len(supply_in)} shapes inside)")

    # Macros
    wrapper_of = {}
    for name in sram_comps:
        match = re.search(r"(u_pss_bank\d|u_sss_bank|u_pbch_ring\d)", name)
        if match:
            wrapper_of[match.group(1)] = name
    result.check(len(sram_comps) == 8 and len(wrapper_of) == 8, f"eight SRAMs found by master and wrapper ({len(wrapper_of)})")
    macro_w, macro_h = masters[SRAM]["size"]
    column_bands = {}
    for column, order in plan["columns"].items():
        placed = [(wrapper, orient, sram_comps.get(wrapper_of.get(wrapper))) for wrapper, orient, _ in order]
        if any(comp is None for _, _, comp in placed):
            result.check(False, f"{column} column: every macro present")
            continue
        edge_ok = all(abs(comp["at"][0] - core[0]) < 1.0 if column == "west" else abs(comp["at"][0] + macro_w - core[2]) < 1.0
                      for _, _, comp in placed)
        result.check(edge_ok, f"{column} column flush with the {column} core edge")
        tops = [comp["at"][1] + macro_h for _, _, comp in placed]
        result.check(tops == sorted(tops, reverse=True), f"{column} column: {', '.join(w for w, _, _ in placed)} from the top down")
        for wrapper, orient, comp in placed:
            result.check(comp["orient"] == orient, f"{column} column: {wrapper} is {comp['orient']}, pins toward its band ({orient})")
        bands = [placed[index][2]["at"][1] - tops[index + 1] for index, (_, _, below) in enumerate(order[:-1]) if below == "band"]
        column_bands[column] = bands
        equal = column in plan["equal_bands"]
        result.check(bool(bands) and min(bands) >= BAND_MIN and (not equal or max(bands) - min(bands) < 0.01),
                     f"{column} column: bands of {' and '.join(f'{band:.2f}' for band in bands)} um" +
                     ("" if equal else f", each at least {BAND_MIN:.0f} um"))
        bottom = placed[-1][2]["at"][1]
        span = tops[0] - bottom
        ceiling = keepout[1] if column == "east" else core[3]
        edge = "keep-out" if column == "east" else "north edge"
        if plan["column_share"]:
            limit = plan["column_share"] * height
            result.check(span <= limit + 0.01 and tops[0] <= ceiling + 0.01 and bottom >= core[1] - 0.01,
                         f"{column} column: {span:.2f} um within 2H/3 = {limit:.2f} um, below the {edge}")
        else:
            result.check(tops[0] <= ceiling + 0.01 and bottom >= core[1] - 0.01,
                         f"{column} column: {span:.2f} um from {tops[0]:.2f} down to {bottom:.2f} um, below the {edge}")

    # Pins
    lowest_west, _, lowest_below = plan["columns"]["west"][-1]
    west_ceiling = sram_comps[wrapper_of[lowest_west]]["at"][1]
    if lowest_below == "band":
        west_ceiling -= max(column_bands.get("west") or [float("inf")])
    east_column_left = sram_comps[wrapper_of[plan["columns"]["east"][-1][0]]]["at"][0]
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}

    def where(pin):
        box = pin["shapes"][0][1]
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    def on_side(pattern, side, low, high):
        names = [name for name in signal_pins if re.fullmatch(pattern, name)]
        wrong = []
        for name in names:
            x, y = where(signal_pins[name])
            if side == "west" and not (x < die[0] + 1.0 and low <= y <= high):
                wrong.append(name)
            if side == "south" and not (y < die[1] + 1.0 and low <= x <= high):
                wrong.append(name)
        return names, wrong

    groups = [("sample and test ports", WEST_PORTS, "west", die[1], west_ceiling),
              ("status link", STATUS_PORTS, "south", die[0], die[0] + (die[2] - die[0]) / 2),
              ("RE link and core_clk", LINK_PORTS, "south", die[0] + 0.35 * (die[2] - die[0]), die[0] + 0.65 * (die[2] - die[0])),
              ("soft-bit link", SOFTBIT_PORTS, "south", die[0] + (die[2] - die[0]) / 2, east_column_left)]
    spans = {}
    for label, pattern, side, low, high in groups:
        names, wrong = on_side(pattern, side, low, high)
        place = f"{low:.0f} to {high:.0f} um" + (f", below {lowest_west}'s band" if side == "west" and lowest_below == "band" else "")
        result.check(names and not wrong, f"pins: {len(names)} of the {label} on the {side} edge, {place}" +
                     (f", misplaced: {', '.join(sorted(wrong)[:4])}" if wrong else ""))
        coordinate = 0 if side == "south" else 1
        spans[label] = [where(signal_pins[name])[coordinate] for name in names]
    if plan["west_ports"]:
        count, pitch = plan["west_ports"]
        stretch = west_ceiling - core[1]
        result.check(len(spans["sample and test ports"]) == count and stretch >= count * pitch,
                     f"pins: west pin stretch of {stretch:.2f} um from the core's south edge to {lowest_west}'s band, "
                     f"at least {count} x {pitch:.2f} = {count * pitch:.2f} um for the {len(spans['sample and test ports'])} west ports")
    if all(spans.get(label) for label in ("status link", "RE link and core_clk", "soft-bit link")):
        result.check(max(spans["status link"]) < min(spans["RE link and core_clk"]) and max(spans["RE link and core_clk"]) < min(spans["soft-bit link"]),
                     "pins: status, RE link and soft-bit link from west to east")
    result.check(all(layer in SIGNAL_LAYERS for pin in signal_pins.values() for layer, _ in pin["shapes"]), "pins: signal pins on Metal1 to Metal5")
    supply_pins = [pin for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    result.check(supply_pins and all(layer == "TopMetal1" for pin in supply_pins for layer, _ in pin["shapes"]), "pins: supply pins on TopMetal1")

    # Layers
    special_layers = {layer for layer, _ in design["special"]}
    result.check(special_layers <= SUPPLY_LAYERS, f"power grid on {', '.join(sorted(special_layers))}")
    result.check(design["routed_layers"] <= set(SIGNAL_LAYERS), "signal wiring, if any, on Metal1 to Metal5")

    # Spare reach
    kinds = settings["spare_cluster"].split()[0::2]
    clusters, partial = spare_clusters(components, masters, settings["spare_prefix"], kinds)
    worst, point = spare_reach(design["rows"], row, clusters)
    sampling = (f"row centre lines every {REACH_STEP:.0f} um and row ends, {len(clusters)} whole clusters of {len(kinds)} kinds, "
                f"{partial} partial")
    if not design["rows"]:
        result.check(False, "spare reach: no rows in the DEF")
    elif plan["spare_reach"]:
        reach = plan["spare_reach"]
        result.check(worst <= reach, f"spare reach: every row point within {reach:.0f} um (Manhattan) of every kind of one whole "
                     f"spare cluster, worst {worst:.1f} um at ({point[0]:.1f}, {point[1]:.2f}); {sampling}")
    else:
        print(f"INFO  spare reach: worst row point {worst:.1f} um (Manhattan) from every kind of its nearest whole spare cluster, "
              f"at ({point[0]:.1f}, {point[1]:.2f}); {sampling}. Not a rule of {options.impl}, whose spares stand on a grid")

    # Scan chains
    chains = {}
    for line in open(options.chains):
        words = line.split()
        if len(words) == 4:
            chains.setdefault(int(words[0]), []).append((unescape(words[2]), words[3]))
    flops = {name for name, comp in components.items() if comp["master"].startswith("sg13g2_sdf")}
    listed = [name for chain in chains.values() for name, kind in chain if kind != "lockup"]
    lengths = [len([1 for _, kind in chain if kind != "lockup"]) for chain in chains.values()]
    result.check(len(chains) == CHAINS, f"scan: {len(chains)} chains")
    result.check(set(listed) == flops and len(listed) == len(flops), f"scan: {len(flops)} scan flops, each in exactly one chain")
    result.check(lengths and max(lengths) - min(lengths) <= 3, f"scan: chain lengths {min(lengths, default=0)} to {max(lengths, default=0)}")
    spare_prefix = settings["spare_prefix"]
    plain = [name for name, comp in components.items() if re.match(r"sg13g2_df", comp["master"])]
    spares = [name for name in plain if name.startswith(spare_prefix)]
    logic = [name for name in plain if not name.startswith(spare_prefix)]
    result.check(not logic, f"scan: no flop without its scan twin ({len(logic)} found, {len(spares)} spare flops left out of the chains)")
    tied = all(components[name]["master"] == "sg13g2_dfrbp_1" for name in spares)
    result.check(tied and not set(spares) & set(listed), f"scan: spare flops are plain flops outside every chain")

    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN" and design["pins"].get(pin, {}).get("direction") == "INPUT" or \
                    masters.get(components.get(instance, {}).get("master"), {}).get("pins", {}).get(pin) == "OUTPUT":
                drivers[net] = (instance, pin)
    net_of = {(instance, pin): net for net, connections in design["nets"].items() for instance, pin in connections}

    broken, lockups, bad_ends, bad_syncs = [], 0, [], []
    for index, chain in sorted(chains.items()):
        expected = ("PIN", f"scan_in[{index}]")
        previous_kind = None
        for position, (name, kind) in enumerate(chain):
            if kind == "lockup":
                lockups += 1
                if source_pin(name, "D", drivers, components, net_of) != expected:
                    broken.append(f"{name}/D")
                expected = (name, "Q")
                continue
            if previous_kind and previous_kind != kind and chain[position - 1][1] != "lockup":
                broken.append(f"{name} (no lockup latch)")
            if source_pin(name, "SCD", drivers, components, net_of) != expected:
                broken.append(f"{name}/SCD")
            expected = (name, "Q")
            previous_kind = kind
            first = SYNC_FIRST.match(name)
            if first:
                successor = chain[position + 1][0] if position + 1 < len(chain) else ""
                if not re.match(re.escape(first.group(1)) + r"stage2", successor):
                    bad_syncs.append(name)
        last = chain[-1][0] if chain else ""
        scan_out = [net for net, connections in design["nets"].items() if ("PIN", f"scan_out[{index}]") in connections]
        if not scan_out or source_of_net(scan_out[0], drivers, components, net_of) != expected:
            broken.append(f"scan_out[{index}]")
        if SYNC_FIRST.match(last):
            bad_ends.append(last)
    result.check(not broken, f"scan: every link joins Q to the next scan input, through buffers and inverter pairs only ({len(broken)} broken" +
                 (f": {', '.join(broken[:4])})" if broken else ")"))
    result.check(not bad_syncs and not bad_ends, f"scan: synchronizer stages in order, and no chain ends on a first stage ({len(bad_syncs) + len(bad_ends)} found)")
    print(f"INFO  scan: {lockups} lockup latches")

    enable_net = design["pins"]["scan_en"]["net"]
    loose = [name for name in flops if source_pin(name, "SCE", drivers, components, net_of) != ("PIN", "scan_en")]
    result.check(not loose, f"scan: every scan enable comes from scan_en through buffers and inverter pairs ({len(loose)} do not)")
    fanout = len([c for c in design["nets"].get(enable_net, []) if c[0] != "PIN"])
    result.check(fanout <= 8, f"scan: scan_en drives a buffer tree ({fanout} loads on the port's net)")

    print(f"{'FAILED' if result.count else 'PASSED'}: {result.count} rules failed")
    return 1 if result.count else 0


def source_of_net(net, drivers, components, net_of):
    """The driver of a net through buffers and inverter pairs, or None."""
    inverted = False
    for _ in range(64):
        if net not in drivers:
            return None
        driver = drivers[net]
        master = components.get(driver[0], {}).get("master", "")
        if re.match(r"sg13g2_inv_\d+$", master):
            inverted = not inverted
        elif not re.match(r"sg13g2_buf_\d+$", master):
            return None if inverted else driver
        net = net_of.get((driver[0], "A"))
    return None


def source_pin(instance, pin, drivers, components, net_of):
    net = net_of.get((instance, pin))
    return source_of_net(net, drivers, components, net_of) if net else None


if __name__ == "__main__":
    sys.exit(main())
