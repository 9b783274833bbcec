#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py    Placed layout against floorplan and scan targets
# ------------------------------------------------------------------

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

# Utilization at the routed partition, and the band that a placed
# partition must hold before the tree and repairs add their cells.
ROUTED_TARGET_PCT = (50.0, 54.0)
PLACED_BAND_PCT = (45.0, 60.0)

TARGETS = {
    "quad": {
        "max_route_layer": "Metal5",
        "supply_pin_layer": "TopMetal1",
        "no_supply_above": "TopMetal1",
        "chains": {"clk": 4},
        "srams": ("RM_IHPSG13_1P_1024x32_c2_bm_bist", 4),
        "spare_groups": {"coder0": 1, "coder1": 1, "coder2": 1, "coder3": 1, "calibration": 2, "north": 2},
    },
    "top": {
        "max_route_layer": "TopMetal1",
        "supply_pin_layer": "TopMetal2",
        "no_supply_above": "TopMetal2",
        "chains": {"clk": 2, "pclk": 1},
        "banks": ("RM_IHPSG13_1P_512x64_c2_bm_bist", 2),
        "partitions": ("wfc_quad", 4),
        "channel_max_um": 30.0,
        "south_strip_min_um": 20.0,
        "east_strip_um": (180.0, 250.0),
        "aspect": (2.3, 2.7),
        "spare_groups": {"quad0": 1, "quad1": 1, "quad2": 1, "quad3": 1, "assembler": 2, "east": 4},
    },
}

# Spare cells are named spare_<region>_<group>_<kind><number>, and each
# group holds these cells besides its tie cells.
SPARE_PATTERN = re.compile(r"^spare_([a-z]+\d*)_(\d+)_([a-z]+)\d+$")
SPARE_GROUP = {"sg13g2_sdfrbpq_1": 2, "sg13g2_mux2_1": 1, "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2,
               "sg13g2_inv_1": 2}

ADC_BUSES = ("adc_sample", "adc_cell", "adc_valid")
PASS_IN = ("trig_in_data", "trig_in_valid")
PASS_OUT = ("trig_out_data", "trig_out_valid")
CHANNELS_PER_PARTITION = 4
CLOCK_PIN_TOLERANCE = 0.01


class CheckError(Exception):
    pass


# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        settings[match.group(1)] = value
    return settings


def tcl_dict(text):
    words = re.findall(r"\{[^{}]*\}|\S+", text)
    words = [word.strip("{}") for word in words]
    return {words[i]: words[i + 1].split() for i in range(0, len(words) - 1, 2)}


def read_lef(paths):
    macros = {}
    layers = []
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and len(words) == 2 and pin is None:
                layers.append(words[1])
            elif words[0] == "MACRO":
                macro = {"name": words[1], "pins": {}, "class": ""}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif words[1] == macro["name"]:
                    macro = None
    return macros, layers


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(\w+)\s+\d+\s*;\s*$(.*?)^END \1", text, re.S | re.M):
        sections[match.group(1)] = match.group(2)
    return sections


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    layout = {"units": units, "die": [v / units for v in die], "rows": [], "components": {},
              "pins": {}, "nets": {}, "special": [], "blockages": []}

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        layout["rows"].append((x / units, y / units, (x + count_x * step_x) / units, y / units))

    sections = def_sections(text)
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in sections:
            raise CheckError(f"the DEF has no {section} section")

    for entry in sections["COMPONENTS"].split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        layout["components"][words[1]] = {
            "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) / units if placed else None,
            "y": int(placed.group(3)) / units if placed else None,
            "orient": placed.group(4) if placed else None,
        }

    for entry in sections["PINS"].split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        net = re.search(r"\+ NET (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        shapes = re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        pin = layout["pins"].setdefault(name, {
            "net": net.group(1) if net else name,
            "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL",
            "layers": set(), "places": []})
        pin["layers"].update(shape[0] for shape in shapes)
        if place:
            pin["places"].append((int(place.group(2)) / units, int(place.group(3)) / units))

    for entry in sections["NETS"].split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        # A routed net's wiring follows its connections, after the first '+'
        connections = re.findall(r"\( (\S+) (\S+) \)", entry.split(" + ")[0])
        layout["nets"][words[1]] = connections

    special = sections.get("SPECIALNETS", "")
    for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+)(?: -?\d+)? \)"
                             r"(?: \( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \))?", special):
        layer, width, shape, x0, y0, x1, y1 = match.groups()
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 in (None, "*") else int(x1)
        y1 = y0 if y1 in (None, "*") else int(y1)
        layout["special"].append((layer, int(width) / units, shape,
                                  x0 / units, y0 / units, x1 / units, y1 / units))
    layout["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+) ", special))

    for match in re.finditer(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             sections.get("BLOCKAGES", "")):
        layout["blockages"].append([int(v) / units for v in match.groups()])
    return layout


# ------------------------------------------------------------------
# Geometry and netlist queries
# ------------------------------------------------------------------

class Design:
    def __init__(self, layout, macros, platform):
        self.layout = layout
        self.macros = macros
        self.platform = platform
        self.components = {name.replace("\\", ""): value for name, value in layout["components"].items()}
        self.pins_of = {}
        self.driver = {}
        self.loads = {}
        for net, connections in layout["nets"].items():
            for owner, pin in connections:
                if owner == "PIN":
                    port = layout["pins"].get(pin)
                    if port and port["direction"] == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                    continue
                owner = owner.replace("\\", "")
                self.pins_of.setdefault(owner, {})[pin] = net
                if self.pin_direction(owner, pin) == "OUTPUT":
                    self.driver[net] = (owner, pin)
                else:
                    self.loads.setdefault(net, []).append((owner, pin))

    def master(self, name):
        return self.macros.get(self.components[name]["master"])

    def pin_direction(self, component, pin):
        entry = self.components.get(component)
        macro = self.macros.get(entry["master"]) if entry else None
        if macro is None or pin not in macro["pins"]:
            raise CheckError(f"no view of pin {pin} on {component}")
        return macro["pins"][pin]["direction"]

    def box(self, name):
        entry = self.components[name]
        width, height = self.master(name)["size"]
        if entry["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)

    def matches(self, name, patterns):
        master = self.components[name]["master"]
        return any(fnmatch.fnmatch(master, pattern) for pattern in patterns)

    def of_master(self, master):
        return sorted(name for name, entry in self.components.items() if entry["master"] == master)

    def std_cells(self):
        return [name for name, entry in self.components.items()
                if self.macros.get(entry["master"], {}).get("class") not in ("BLOCK", "PAD")]

    def clock_root(self, net):
        inversions = 0
        for _ in range(100):
            driver = self.driver.get(net)
            if driver is None:
                return None
            owner, pin = driver
            if owner == "PIN":
                return pin, inversions
            master = self.components[owner]["master"]
            gates = self.platform["clock_gates"]
            if master in gates:
                net = self.pins_of[owner].get(gates[master][0])
            elif self.matches(owner, self.platform["buffers"]):
                net = self.pins_of[owner].get("A")
            elif self.matches(owner, self.platform["inverters"]):
                inversions += 1
                net = self.pins_of[owner].get("A")
            else:
                return None
            if net is None:
                return None
        return None

    def reach(self, net, data_pin, scan_masters):
        """Scan inputs and ports that a net reaches through buffers."""
        flops, ports, inversions = [], [], {}
        frontier, seen = [(net, 0)], set()
        while frontier:
            current, inverted = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in self.loads.get(current, []):
                if owner == "PIN":
                    ports.append(pin)
                    inversions[pin] = inverted
                elif pin == data_pin and self.components[owner]["master"] in scan_masters:
                    flops.append(owner)
                    inversions[owner] = inverted
                elif pin == "A" and self.matches(owner, self.platform["buffers"] + self.platform["inverters"]):
                    step = 1 if self.matches(owner, self.platform["inverters"]) else 0
                    for out_pin, out_net in self.pins_of[owner].items():
                        if self.pin_direction(owner, out_pin) == "OUTPUT":
                            frontier.append((out_net, inverted + step))
        return flops, ports, inversions


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def side_of(point, die):
    x, y = point
    distances = {"south": abs(y - die[1]), "north": abs(die[3] - y),
                 "west": abs(x - die[0]), "east": abs(die[2] - x)}
    return min(distances, key=distances.get)


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

class Report:
    def __init__(self):
        self.rows = []

    def add(self, check, passed, figure):
        self.rows.append((check, "pass" if passed else "FAIL", figure))

    def failed(self):
        return any(row[1] == "FAIL" for row in self.rows)

    def print(self, level):
        width = max(len(row[0]) for row in self.rows)
        print(f"Floorplan check of {level}")
        print(f"{'check':<{width}}  result  figure")
        for check, result, figure in self.rows:
            print(f"{check:<{width}}  {result:<6}  {figure}")


def core_box(design):
    rows = design.layout["rows"]
    if not rows:
        raise CheckError("the DEF has no rows")
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[3] for r in rows) + row_height(design))


def row_height(design):
    heights = sorted({row[1] for row in design.layout["rows"]})
    steps = [round(b - a, 3) for a, b in zip(heights, heights[1:])]
    return min(steps) if steps else 0.0


def check_utilization(design, level, settings, report):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = 0.0
    cell_area = 0.0
    spare_area = 0.0
    fill = design.platform.get("fill_cells", []) + ["*fill*", "*decap*"]
    for name, entry in design.components.items():
        macro = design.macros.get(entry["master"])
        if macro is None:
            raise CheckError(f"no view of {entry['master']}")
        width, height = macro["size"]
        if macro["class"] == "BLOCK":
            macro_area += width * height
        elif not any(fnmatch.fnmatch(entry["master"], pattern) for pattern in fill):
            cell_area += width * height
            if is_spare(name):
                spare_area += width * height
    utilization = 100.0 * cell_area / (core_area - macro_area)
    figure = (f"{utilization:.1f}% placed ({cell_area:.0f} um2 over {core_area - macro_area:.0f} um2, "
              f"spares {spare_area:.0f} um2 of it)")
    if level == "quad":
        low, high = PLACED_BAND_PCT
        report.add("utilization", low <= utilization <= high,
                   f"{figure}; placed band {low:.0f}-{high:.0f}%, routed target "
                   f"{ROUTED_TARGET_PCT[0]:.0f}-{ROUTED_TARGET_PCT[1]:.0f}%")
        target = 100.0 * float(settings["utilization_target"])
        report.add("utilization setting", ROUTED_TARGET_PCT[0] <= target <= ROUTED_TARGET_PCT[1],
                   f"{target:.0f}% of the core less the SRAMs")
    else:
        report.add("utilization", True, f"{figure}; reported only")


def check_keepouts(design, macros_named, halo, report, what):
    cells = design.std_cells()
    boxes = {name: design.box(name) for name in cells if design.components[name]["x"] is not None}
    intruders = []
    for macro in macros_named:
        zone = grow(design.box(macro), halo - 1e-3)
        intruders += [name for name, box in boxes.items() if overlaps(box, zone)]
    report.add(f"{what} keep-out", halo > 0 and not intruders,
               f"{halo:g} um round {len(macros_named)} macros, {len(intruders)} cells inside"
               + (f" (first {intruders[0]})" if intruders else ""))


def check_quad_macros(design, settings, report):
    master, count = TARGETS["quad"]["srams"]
    srams = design.of_master(master)
    if len(srams) != count:
        report.add("SRAM count", False, f"{len(srams)} of {count}")
        return
    boxes = {name: design.box(name) for name in srams}
    by_height = sorted(srams, key=lambda name: boxes[name][1])
    lower, upper = by_height[:2], by_height[2:]
    orients = {name: design.components[name]["orient"] for name in srams}
    facing = (all(orients[name] == "FS" for name in lower) and all(orients[name] == "N" for name in upper))
    report.add("SRAM orientation", facing,
               "lower " + ", ".join(f"{n} {orients[n]}" for n in lower)
               + "; upper " + ", ".join(f"{n} {orients[n]}" for n in upper))
    rows_aligned = (abs(boxes[lower[0]][1] - boxes[lower[1]][1]) < 1e-3
                    and abs(boxes[upper[0]][1] - boxes[upper[1]][1]) < 1e-3)
    gap = min(boxes[name][1] for name in upper) - max(boxes[name][3] for name in lower)
    columns = all(any(boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2] for b in upper) for a in lower)
    report.add("SRAM facing pairs", rows_aligned and columns and gap > 0,
               f"calibration channel {gap:.1f} um between the rows")
    check_keepouts(design, srams, float(settings["sram_halo_um"]), report, "SRAM")


def check_quad_pins(design, report):
    die = design.layout["die"]
    wrong = []
    adc = {}
    for name, pin in design.layout["pins"].items():
        if pin["use"] not in ("SIGNAL", "CLOCK", "SCAN", "RESET"):
            continue
        if not pin["places"]:
            wrong.append(f"{name} unplaced")
            continue
        side = side_of(pin["places"][0], die)
        bus = bus_name(name)
        if bus in ADC_BUSES:
            if side != "south":
                wrong.append(f"{name} {side}")
            adc.setdefault(bus, []).append((bit_index(name), pin["places"][0][0]))
        elif side != "north":
            wrong.append(f"{name} {side}")
    report.add("pin sides", not wrong and adc,
               "ADC south, all others north" + (f"; {len(wrong)} wrong, first {wrong[0]}" if wrong else ""))

    order_ok = True
    spans = {}
    for bus, bits in adc.items():
        per_channel = len(bits) // CHANNELS_PER_PARTITION
        for index, x in bits:
            spans.setdefault(index // max(per_channel, 1), []).append(x)
    for channel in range(CHANNELS_PER_PARTITION - 1):
        if channel not in spans or channel + 1 not in spans or max(spans[channel]) >= min(spans[channel + 1]):
            order_ok = False
    report.add("ADC channel order", order_ok and len(spans) == CHANNELS_PER_PARTITION,
               " | ".join(f"ch{c} {min(x):.0f}-{max(x):.0f} um" for c, x in sorted(spans.items())))

    clock = design.layout["pins"].get("clk")
    middle = (die[0] + die[2]) / 2.0
    if clock and clock["places"]:
        x, y = clock["places"][0]
        offset = abs(x - middle) / (die[2] - die[0])
        report.add("clock pin", side_of((x, y), die) == "north" and offset <= CLOCK_PIN_TOLERANCE,
                   f"north at {x:.1f} um, middle {middle:.1f} um")
    else:
        report.add("clock pin", False, "clk not placed")


def check_top_macros(design, settings, report):
    targets = TARGETS["top"]
    master, count = targets["partitions"]
    partitions = sorted(design.of_master(master), key=lambda name: design.box(name)[0])
    if len(partitions) != count:
        report.add("partition row", False, f"{len(partitions)} of {count} {master}")
        return None
    boxes = [design.box(name) for name in partitions]
    indexes = [int(re.search(r"(\d+)", name).group(1)) for name in partitions]
    same_row = all(abs(box[1] - boxes[0][1]) < 1e-3 for box in boxes)
    orients = [design.components[name]["orient"] for name in partitions]
    report.add("partition row", same_row and indexes == sorted(indexes) and all(o == "N" for o in orients),
               "west to east " + ", ".join(partitions))
    channels = [boxes[i + 1][0] - boxes[i][2] for i in range(len(boxes) - 1)]
    report.add("channels", all(0 < width <= targets["channel_max_um"] for width in channels),
               ", ".join(f"{width:.2f}" for width in channels) + f" um, at most {targets['channel_max_um']:g}")

    core = core_box(design)
    die = design.layout["die"]
    south = boxes[0][1] - core[1]
    report.add("south strip", south >= targets["south_strip_min_um"],
               f"{south:.2f} um, at least {targets['south_strip_min_um']:g}")
    east = core[2] - boxes[-1][2]
    low, high = targets["east_strip_um"]
    report.add("east strip", low <= east <= high, f"{east:.1f} um, {low:g} to {high:g}")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    low, high = targets["aspect"]
    report.add("die aspect", low <= aspect <= high,
               f"{die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, {aspect:.2f}:1")

    bank_master, bank_count = targets["banks"]
    banks = sorted(design.of_master(bank_master))
    places = tcl_dict(settings["bank_places"])
    problems = []
    if len(banks) != bank_count:
        problems.append(f"{len(banks)} of {bank_count} banks")
    by_index = {int(re.search(r"(\d+)", name).group(1)): name for name in partitions}
    for bank in banks:
        box = design.box(bank)
        index, side = places[re.search(r"(\d+)", bank).group(1)]
        below = design.box(by_index[int(index)])
        flush = abs(box[0] - below[0]) < 1e-3 if side == "west" else abs(box[2] - below[2]) < 1e-3
        if design.components[bank]["orient"] != "N":
            problems.append(f"{bank} pins not south ({design.components[bank]['orient']})")
        if not flush:
            problems.append(f"{bank} not flush {side} over {by_index[int(index)]}")
        if core[3] - box[3] > row_height(design) + 1e-3:
            problems.append(f"{bank} {core[3] - box[3]:.1f} um below the north edge")
    report.add("banks", not problems, "; ".join(problems) if problems else
               "north edge, pins south, flush over u_quad2 west and u_quad3 east")
    check_keepouts(design, banks, float(settings["bank_halo_um"]), report, "bank")
    return [(boxes[i][2], boxes[i + 1][0]) for i in range(len(boxes) - 1)], boxes


def pass_bits(names, buses):
    ordered = []
    for bus in buses:
        ordered += sorted((n for n in names if bus_name(n) == bus), key=bit_index)
    return ordered


def check_top_pins(design, channels, boxes, report):
    die = design.layout["die"]
    pins = design.layout["pins"]
    wrong = []
    for name, pin in pins.items():
        if pin["use"] not in ("SIGNAL", "CLOCK", "SCAN", "RESET"):
            continue
        if not pin["places"]:
            wrong.append(f"{name} unplaced")
            continue
        side = side_of(pin["places"][0], die)
        bus = bus_name(name)
        expected = ("south" if bus in ADC_BUSES or bus in PASS_IN
                    else "north" if bus in PASS_OUT else "east")
        if side != expected:
            wrong.append(f"{name} {side}")
    report.add("pin sides", not wrong,
               "ADC and pass-through entry south, exit north, all others east"
               + (f"; {len(wrong)} wrong, first {wrong[0]}" if wrong else ""))

    misplaced = []
    for name, pin in pins.items():
        bus = bus_name(name)
        if bus not in ADC_BUSES or not pin["places"]:
            continue
        per_channel = max(1, sum(1 for n in pins if bus_name(n) == bus) // (CHANNELS_PER_PARTITION * len(boxes)))
        partition = bit_index(name) // per_channel // CHANNELS_PER_PARTITION
        x = pin["places"][0][0]
        if not boxes[partition][0] <= x <= boxes[partition][2]:
            misplaced.append(name)
    report.add("ADC pins under their partition", not misplaced,
               f"{len(misplaced)} outside" + (f", first {misplaced[0]}" if misplaced else ""))

    problems = []
    for buses in (PASS_IN, PASS_OUT):
        bits = pass_bits([n for n in pins if bus_name(n) in buses], buses)
        groups = []
        for position, name in enumerate(bits):
            if not pins[name]["places"]:
                continue
            x = pins[name]["places"][0][0]
            inside = [k for k, (a, b) in enumerate(channels) if a <= x <= b]
            if not inside:
                problems.append(f"{name} outside the channels")
            else:
                groups.append((position, inside[0]))
        channel_of = [channel for _, channel in sorted(groups)]
        if channel_of != sorted(channel_of):
            problems.append(f"{buses[0]} bits not in order west to east")
    report.add("pass-through pins", not problems,
               "; ".join(problems[:3]) if problems else "entry and exit in the channels, bits west to east")


def serves_only(design, name, flops, buses):
    """Whether a buffer or inverter drives, through buffers alone, nothing
    but the given flops and the pins of the given buses."""
    if not design.matches(name, design.platform["buffers"] + design.platform["inverters"]):
        return False
    frontier, seen = [name], set()
    while frontier:
        cell = frontier.pop()
        if cell in seen:
            continue
        seen.add(cell)
        for pin, net in design.pins_of[cell].items():
            if design.pin_direction(cell, pin) != "OUTPUT":
                continue
            loads = design.loads.get(net, [])
            if not loads:
                return False
            for owner, load_pin in loads:
                if owner == "PIN":
                    if bus_name(load_pin) not in buses:
                        return False
                elif owner in flops:
                    continue
                elif design.matches(owner, design.platform["buffers"] + design.platform["inverters"]):
                    frontier.append(owner)
                else:
                    return False
    return True


def check_pass_stages(design, channels, boxes, report):
    pins = design.layout["pins"]
    scan_masters = set(design.platform["scan_twins"].values()) | set(design.platform["scan_twins"].keys())
    stage = {}
    problems = []
    for buses, kind in ((PASS_IN, "one"), (PASS_OUT, "two")):
        for position, name in enumerate(pass_bits([n for n in pins if bus_name(n) in buses], buses)):
            net = pins[name]["net"]
            if kind == "one":
                flops, _, _ = design.reach(net, "D", scan_masters)
                flop = flops[0] if flops else None
            else:
                flop = None
                driver = design.driver.get(net)
                while driver and driver[0] != "PIN":
                    owner = driver[0]
                    if design.components[owner]["master"] in scan_masters:
                        flop = owner
                        break
                    if not design.matches(owner, design.platform["buffers"]):
                        break
                    driver = design.driver.get(design.pins_of[owner].get("A"))
            if flop is None:
                problems.append(f"no stage {kind} flop for {name}")
                continue
            stage[flop] = (kind, position)
    row_top = min(box[1] for box in boxes)
    row_bottom = max(box[3] for box in boxes)
    orders = {}
    for flop, (kind, position) in stage.items():
        box = design.box(flop)
        inside = [k for k, (a, b) in enumerate(channels) if a - 1e-3 <= box[0] and box[2] <= b + 1e-3]
        if not inside:
            problems.append(f"stage {kind} flop {flop} outside the channels")
            continue
        if kind == "one" and box[1] > row_top + 0.25 * (row_bottom - row_top):
            problems.append(f"stage one flop {flop} not at the south mouth")
        if kind == "two" and box[3] < row_bottom:
            problems.append(f"stage two flop {flop} not above the partition row")
        orders.setdefault(kind, []).append((position, inside[0]))
    for kind, pairs in orders.items():
        channel_of = [channel for _, channel in sorted(pairs)]
        if channel_of != sorted(channel_of):
            problems.append(f"stage {kind} bits not in order west to east")

    # Besides the stage flops, the channels may hold the bus's own buffers
    # (port buffers, repeaters and the stage flops' reset buffers) and
    # cells without signal pins, such as fillers.
    others = []
    for name in design.std_cells():
        if name in stage or design.components[name]["x"] is None:
            continue
        if not design.pins_of.get(name) or serves_only(design, name, set(stage), PASS_OUT):
            continue
        box = design.box(name)
        for a, b in channels:
            if box[0] < b - 1e-3 and box[2] > a + 1e-3:
                others.append(name)
                break
    report.add("pass-through stages", not problems,
               "; ".join(problems[:3]) if problems else f"{len(stage)} flops in the channels, bits west to east")
    report.add("channels clear", not others,
               f"{len(others)} other cells in the channels" + (f", first {others[0]}" if others else ""))


def check_scan(design, settings, level, report):
    platform = design.platform
    scan_masters = set(platform["scan_twins"].values())
    pins = platform["scan_pins"]
    plain = [name for name, entry in design.components.items()
             if entry["master"] in platform["scan_twins"] and not is_spare(name)]
    spares = [name for name, entry in design.components.items()
              if (entry["master"] in platform["scan_twins"] or entry["master"] in scan_masters) and is_spare(name)]
    flops = {name for name, entry in design.components.items()
             if entry["master"] in scan_masters and not is_spare(name)}
    report.add("scan flops", not plain and flops,
               f"{len(flops)} scan flops, {len(plain)} flops without scan, {len(spares)} spare flops left out"
               + (f", first without scan {sorted(plain)[0]}" if plain else ""))

    wanted = tcl_dict(settings["scan_chains"])
    expected = TARGETS[level]["chains"]
    counts_ok = {clock: len(bits) for clock, bits in wanted.items()} == expected
    chained = set()
    lines, problems = [], []
    for clock, bits in wanted.items():
        for bit in bits:
            port = f"scan_in[{bit}]"
            if port not in design.layout["pins"]:
                problems.append(f"no port {port}")
                continue
            net = design.layout["pins"][port]["net"]
            chain, clocks, end = [], set(), None
            for _ in range(len(flops) + 1):
                found, ports, _ = design.reach(net, pins["data"], scan_masters)
                ports = [p for p in ports if p.startswith("scan_out[")]
                if len(found) + len(ports) != 1:
                    problems.append(f"chain {bit} forks or breaks after {len(chain)} flops")
                    break
                if ports:
                    end = ports[0]
                    break
                flop = found[0]
                if flop in chained:
                    problems.append(f"chain {bit} reaches {flop} twice")
                    break
                chained.add(flop)
                chain.append(flop)
                root = design.clock_root(design.pins_of[flop].get(pins["clock"]))
                clocks.add(root[0] if root else "none")
                net = design.pins_of[flop].get(pins["output"])
                if net is None:
                    problems.append(f"chain {bit} stops at {flop}")
                    break
            if end != f"scan_out[{bit}]":
                problems.append(f"chain {bit} ends at {end}")
            if clocks != {clock}:
                problems.append(f"chain {bit} is clocked by {', '.join(sorted(clocks))}, not {clock}")
            for position, flop in enumerate(chain):
                if "sync_first" not in flop:
                    continue
                feeds = design.pins_of[flop].get(pins["output"])
                second = [owner for owner, pin in design.loads.get(feeds, [])
                          if pin == pins["functional"] and design.components[owner]["master"] in scan_masters]
                if position == len(chain) - 1:
                    problems.append(f"chain {bit} ends on the synchronizer stage {flop}")
                elif chain[position + 1] not in second:
                    problems.append(f"chain {bit} leads the synchronizer stage {flop} to another flop")
            lines.append(f"{bit}:{clock}:{len(chain)}")
    orphans = flops - chained
    report.add("scan chains", counts_ok and not problems and not orphans,
               " ".join(lines)
               + (f"; settings give {', '.join(f'{c} {len(b)}' for c, b in wanted.items())}" if not counts_ok else "")
               + (f"; {len(orphans)} flops in no chain" if orphans else "")
               + (f"; {problems[0]}" if problems else ""))


def is_spare(name):
    return SPARE_PATTERN.match(name) is not None


def spare_rows(design, regions):
    """Rows of the spare check: every group of every region complete,
    and every spare input tied, the flops' clocks low, the outputs open."""
    platform = design.platform
    ties = {platform["tie_high"][0]: "high", platform["tie_low"][0]: "low"}
    groups = {}
    for name in design.components:
        match = SPARE_PATTERN.match(name)
        if match:
            groups.setdefault((match.group(1), int(match.group(2))), []).append(name)

    problems = []
    for region in sorted({region for region, _ in groups} - set(regions)):
        problems.append(f"spares in the unknown region {region}")
    counts = []
    for region, wanted in regions.items():
        found = sorted(index for named, index in groups if named == region)
        counts.append(f"{region} {len(found)}")
        if found != list(range(wanted)):
            problems.append(f"{region} has groups {found or 'none'}, not 0 to {wanted - 1}")
    for (region, index), names in sorted(groups.items()):
        cells = {}
        for name in names:
            master = design.components[name]["master"]
            if master not in ties:
                cells[master] = cells.get(master, 0) + 1
        if cells != SPARE_GROUP:
            lacking = [f"{master} {cells.get(master, 0)} of {count}" for master, count in SPARE_GROUP.items()
                       if cells.get(master, 0) != count]
            extra = [master for master in cells if master not in SPARE_GROUP]
            problems.append(f"spare_{region}_{index} holds " + ", ".join(lacking + [f"{m} extra" for m in extra]))
    cell_count = sum(len(names) for names in groups.values())
    rows = [("spare groups", not problems and bool(groups),
             ", ".join(counts) + f"; {cell_count} cells" + (f"; {problems[0]}" if problems else ""))]

    faults = []
    tied = 0
    clock_pin = platform["scan_pins"]["clock"]
    for names in groups.values():
        for name in names:
            master = design.components[name]["master"]
            if master in ties:
                continue
            pins = design.master(name)["pins"]
            for pin, view in pins.items():
                if view["use"] in ("POWER", "GROUND"):
                    continue
                net = design.pins_of.get(name, {}).get(pin)
                if view["direction"] == "OUTPUT":
                    if net is not None and design.loads.get(net):
                        faults.append(f"{name}/{pin} drives {len(design.loads[net])} loads")
                    continue
                driver = design.driver.get(net) if net else None
                level = ties.get(design.components[driver[0]]["master"]) if driver and driver[0] != "PIN" else None
                if level is None:
                    faults.append(f"{name}/{pin} is not tied")
                elif pin == clock_pin and level != "low":
                    faults.append(f"{name}/{pin} is tied {level}")
                else:
                    tied += 1
    if faults:
        figure = f"{len(faults)} faults, first {faults[0]}"
    elif tied == 0:
        figure = "no spare cell inputs"
    else:
        figure = f"{tied} inputs tied, flop clocks low, outputs open"
    rows.append(("spare ties", not faults and tied > 0, figure))
    return rows


def check_spares(design, level, report):
    for row in spare_rows(design, TARGETS[level]["spare_groups"]):
        report.add(*row)


def check_layers(design, settings, level, layer_order, report):
    targets = TARGETS[level]
    order = {name: index for index, name in enumerate(layer_order)}
    report.add("max signal layer setting", settings.get("max_route_layer") == targets["max_route_layer"],
               f"{settings.get('max_route_layer')}, target {targets['max_route_layer']}")
    above = []
    supply_layers = set()
    for name, pin in design.layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            supply_layers |= pin["layers"]
        elif any(order.get(layer, 99) > order[targets["max_route_layer"]] for layer in pin["layers"]):
            above.append(name)
    report.add("signal pin layers", not above,
               f"{len(above)} pins above {targets['max_route_layer']}" + (f", first {above[0]}" if above else ""))
    report.add("supply pins", supply_layers == {targets["supply_pin_layer"]},
               f"on {', '.join(sorted(supply_layers)) or 'no layer'}, target {targets['supply_pin_layer']}")
    too_high = [layer for layer in design.layout["special_layers"]
                if order.get(layer, 99) > order[targets["no_supply_above"]]]
    report.add("grid layers", not too_high and targets["supply_pin_layer"] in design.layout["special_layers"],
               ", ".join(sorted(design.layout["special_layers"], key=lambda l: order.get(l, 99))))
    if level == "quad":
        master, _ = targets["srams"]
        missing = []
        for sram in design.of_master(master):
            box = design.box(sram)
            width = box[2] - box[0]
            straps = [s for s in design.layout["special"]
                      if s[0] == "Metal5" and s[2] == "STRIPE" and abs(s[4] - s[6]) < 1e-3
                      and box[1] < s[4] < box[3]
                      and min(max(s[3], s[5]), box[2]) - max(min(s[3], s[5]), box[0]) >= 0.5 * width]
            if len(straps) < 2:
                missing.append(sram)
        report.add("Metal5 straps over SRAMs", not missing,
                   f"{len(missing)} SRAMs without straps across them" + (f", first {missing[0]}" if missing else ""))


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    report = Report()
    try:
        platform = json.loads(Path(args.platform).read_text())
        settings = read_settings(args.settings)
        lefs = [platform["tech_lef"], platform["cell_lef"]] + platform["sram_lefs"] + args.lef
        macros, layers = read_lef(lefs)
        layout = read_def(args.def_file)
        design = Design(layout, macros, platform)

        check_utilization(design, args.level, settings, report)
        if args.level == "quad":
            check_quad_macros(design, settings, report)
            check_quad_pins(design, report)
        else:
            placed = check_top_macros(design, settings, report)
            if placed:
                channels, boxes = placed
                check_top_pins(design, channels, boxes, report)
                check_pass_stages(design, channels, boxes, report)
        check_scan(design, settings, args.level, report)
        check_spares(design, args.level, report)
        check_layers(design, settings, args.level, layers, report)
    except (OSError, KeyError, ValueError, AttributeError, IndexError, CheckError) as error:
        report.add("check ran", False, f"{type(error).__name__}: {error}")

    report.print(args.level)
    if report.failed():
        print("FLOORPLAN CHECK FAIL")
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
