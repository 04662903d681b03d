#!/usr/bin/env python3
"""Usage: check_views.py [--views views] [--netlist build/views/lzp_slice.v]

Prints one line a check, 'ok' or 'FAIL', and exits with 1 if any check fails or can't run.
"""

import argparse
import hashlib
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
EPSILON = 1e-6
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
TEST_CONTROLS = ("scan_en", "test_mode")


def library_name(mode, early=False):
    return ("lzp_slice" if mode == "func" else f"lzp_slice_{mode}") + ("_early" if early else "")


def model_name(mode, corner, early=False):
    return f"{library_name(mode)}_{corner}{'_early' if early else ''}.lib"


COMMITTED = (["lzp_slice.lef"]
             + [model_name(mode, corner, early) for mode in MODES for early in (False, True) for corner in CORNERS]
             + ["lzp_slice.func.sdc", "lzp_slice.shift.sdc", "removed_cells.txt"])
BUILT_ONLY = ["lzp_slice.v", "lzp_slice.gds", "lzp_slice.spef"]

failures = []


def report(name, passed, detail):
    print(f"{'ok' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


# liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(path):
    tokens = liberty_tokens(Path(path).read_text())
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_body(group):
        while True:
            name = take()
            if name == "}":
                return group
            following = take()
            if following == ":":
                value = []
                while tokens[position] != ";":
                    value.append(take())
                take()
                group.attributes[name] = " ".join(value).strip('"')
            elif following == "(":
                args = []
                while tokens[position] != ")":
                    item = take()
                    if item != ",":
                        args.append(item.strip('"'))
                take()
                if position < len(tokens) and tokens[position] == "{":
                    take()
                    group.children.append(parse_body(Group(name, args)))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        take()
                    group.complex[name] = args
            else:
                raise ValueError(f"{path}: unparsed Liberty near '{name} {following}'")

    if take() != "library" or take() != "(":
        raise ValueError(f"{path}: no library group")
    args = [take().strip('"')]
    take()
    take()
    library = parse_body(Group("library", args))
    return library


def liberty_pins(library):
    cells = library.groups("cell")
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells in the model")
    pins = {}
    for pin in cells[0].groups("pin"):
        pins[pin.args[0]] = pin
    for bus in cells[0].groups("bus"):
        for pin in bus.groups("pin"):
            pins[pin.args[0]] = pin
    return pins


def table(group):
    values = [float(value) for item in group.complex["values"] for value in item.split(",")]
    index = group.complex.get("index_1")
    index = [float(value) for item in index for value in item.split(",")] if index else []
    return index, values


def at_load(group, load):
    index, values = table(group)
    if len(values) == 1:
        return values[0]
    if len(index) != len(values):
        raise ValueError("a two-dimensional table where one index was expected")
    for low, high, low_value, high_value in zip(index, index[1:], values, values[1:]):
        if low <= load <= high:
            return low_value + (high_value - low_value) * (load - low) / (high - low)
    raise ValueError(f"load {load} outside the table's index {index}")


def arcs(pin, kind):
    return [timing for timing in pin.groups("timing") if timing.attributes.get("timing_type") == kind]


# lef

def parse_lef(path):
    macro = {"pins": {}, "obstructions": [], "size": None, "site": None}
    pin = None
    layer = None
    in_obstruction = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "SITE" and len(words) == 3:
            macro["site"] = words[1]
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rectangle = tuple(float(value) for value in words[1:5])
            if in_obstruction:
                macro["obstructions"].append((layer, rectangle))
            elif pin is not None:
                pin["shapes"].append((layer, rectangle))
            else:
                raise ValueError(f"{path}: a rectangle outside any pin or obstruction: {line.strip()}")
        elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] == pin["name"]:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
    return macro


def overlap_area(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > EPSILON and height > EPSILON else 0.0


def covered(target, rectangles):
    # the union of the rectangles covers the target, on a grid of their own edges
    xs = sorted({target[0], target[2]} | {r[i] for r in rectangles for i in (0, 2) if target[0] < r[i] < target[2]})
    ys = sorted({target[1], target[3]} | {r[i] for r in rectangles for i in (1, 3) if target[1] < r[i] < target[3]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
            if x1 - x0 < EPSILON or y1 - y0 < EPSILON:
                continue
            if not any(r[0] <= middle_x <= r[2] and r[1] <= middle_y <= r[3] for r in rectangles):
                return False
    return True


def on_grid(value, offset, pitch):
    steps = (value - offset) / pitch
    return abs(steps - round(steps)) < 1e-3


# rtl and netlist

def bits(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{index}]" for index in range(low, high + 1)]


def rtl_ports(path):
    text = Path(path).read_text()
    header = re.search(r"module\s+lzp_slice\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"{path}: no module lzp_slice header")
    ports = {}
    for match in re.finditer(r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)",
                             header.group(1)):
        for bit in bits(match.group(4), match.group(2), match.group(3)):
            ports[bit] = match.group(1).upper()
    return ports


def netlist_ports(path):
    text = Path(path).read_text()
    module = re.search(r"module\s+lzp_slice\s*\(.*?\);(.*?)endmodule", text, re.S)
    if not module:
        raise ValueError(f"{path}: no module lzp_slice")
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", module.group(1), re.M):
        for bit in bits(match.group(4), match.group(2), match.group(3)):
            ports[bit] = match.group(1).upper()
    return ports


# platform and flow settings

def make_setting(path, name):
    match = re.search(rf"^\s*(?:export\s+)?{name}\s*\??=\s*(\S+)", Path(path).read_text(), re.M)
    if not match:
        raise ValueError(f"{path}: no setting {name}")
    return match.group(1)


def platform_site(platform, name):
    for lef in sorted((platform / "lef").glob("*.lef")):
        match = re.search(rf"^SITE\s+{name}\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)", lef.read_text(), re.S | re.M)
        if match:
            return float(match.group(1)), float(match.group(2))
    raise ValueError(f"no SITE {name} in {platform / 'lef'}")


def layer_directions(platform):
    directions = {}
    for lef in sorted((platform / "lef").glob("*tech*.lef")):
        for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", lef.read_text(), re.S | re.M):
            kind = re.search(r"TYPE\s+(\w+)", match.group(2))
            direction = re.search(r"DIRECTION\s+(\w+)", match.group(2))
            if kind and kind.group(1) == "ROUTING" and direction:
                directions[match.group(1)] = direction.group(1)
    if not directions:
        raise ValueError(f"no routing layers in the technology LEF of {platform}")
    return directions


def tracks(platform):
    found = {}
    for match in re.finditer(r"^make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+-y_offset\s+(\S+)"
                             r"\s+-y_pitch\s+(\S+)", (platform / "openRoad" / "make_tracks.tcl").read_text(), re.M):
        found.setdefault(match.group(1), tuple(float(value) for value in match.group(2, 3, 4, 5)))
    return found


# sdc

def matches(name, pattern):
    # SDC and limit patterns know only * and ?, and brackets are bus bits
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, name) is not None


def clock_periods(text, path):
    values = dict(re.findall(r"^set\s+(\w+)\s+(\S+)\s*$", text, re.M))
    periods = {}
    for name, period in re.findall(r"^create_clock\s+-name\s+(\w+)\s+-period\s+(\S+)", text, re.M):
        periods[name] = float(values[period[1:]] if period.startswith("$") else period)
    if not periods:
        raise ValueError(f"{path}: no clock")
    return periods


def sdc_number(text, pattern, path):
    match = re.search(pattern, text, re.M)
    if not match:
        raise ValueError(f"{path}: no match for {pattern}")
    return float(match.group(1))


def port_delays(path):
    delays = []
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set_(input|output)_delay -clock (\w+) -(max|min) (\S+) \[get_ports (\{[^}]*\}|\S+)\]$",
                         line.strip())
        if match:
            delays.append((match.group(1), match.group(2), match.group(3), float(match.group(4)),
                           match.group(5).strip("{}").split()))
        elif line.strip().startswith(("set_input_delay", "set_output_delay")) and "get_ports" in line:
            if "-max" in line.split() or "-min" in line.split():
                raise ValueError(f"{path}: unparsed port delay: {line.strip()}")
    return delays


def header_arrivals(path):
    arrivals = {}
    for line in Path(path).read_text().splitlines()[:12]:
        match = re.match(r"#\s+(\w+) at (\S+): slow (\S+) to (\S+) ps, fast (\S+) to (\S+) ps", line)
        if match:
            arrivals[match.group(1)] = {"slow": (float(match.group(3)), float(match.group(4))),
                                        "fast": (float(match.group(5)), float(match.group(6)))}
    return arrivals


def main():
    parser = argparse.ArgumentParser(description="views QA test of the committed hand-off views")
    parser.add_argument("--views", default=str(ROOT / "views"))
    parser.add_argument("--netlist")
    parser.add_argument("--constraints", default=str(ROOT / "constraints"),
                        help="the folder of the SDC files that the views were written from")
    arguments = parser.parse_args()
    views = Path(arguments.views)
    constraints = Path(arguments.constraints)
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

    # files, headers and manifest
    for name in COMMITTED + ["manifest.tsv"]:
        if not (views / name).is_file():
            raise FileNotFoundError(f"no view {views / name}")
    for name in COMMITTED + ["manifest.tsv"]:
        first = (views / name).read_text().splitlines()[0]
        report(f"header {name}", "generated by" in first, first[:100])
    rows = {}
    for line in (views / "manifest.tsv").read_text().splitlines():
        if line.startswith("#") or line.startswith("view\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise ValueError(f"unparsed manifest line: {line}")
        rows[fields[0]] = fields
    for name in COMMITTED + BUILT_ONLY:
        if name not in rows:
            report(f"manifest {name}", False, "not listed")
            continue
        _, size, digest, source = rows[name]
        if name in COMMITTED:
            data = (views / name).read_bytes()
            passed = int(size) == len(data) and digest == hashlib.sha256(data).hexdigest()
            report(f"manifest {name}", passed, f"{size} bytes, {digest[:12]}, from {source}")
        else:
            passed = size.isdigit() and re.fullmatch(r"[0-9a-f]{64}", digest) is not None
            report(f"manifest {name}", passed, f"{size} bytes, {digest[:12]}, from {source} (not committed)")
    if arguments.netlist:
        data = Path(arguments.netlist).read_bytes()
        report("manifest netlist", rows.get("lzp_slice.v", [None, None, None])[2] == hashlib.sha256(data).hexdigest(),
               f"{arguments.netlist} against the manifest's row")

    # abstract: size, site and notch
    lef = parse_lef(views / "lzp_slice.lef")
    width, height = lef["size"]
    site_name = make_setting(platform / "config.mk", "PLACE_SITE")
    site_width, site_height = platform_site(platform, site_name)
    limits = tomllib.loads((ROOT / "signoff" / "lzp_slice.limits.toml").read_text())
    area_limit = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(area_limit) != 1:
        raise ValueError("no single die_area_um2 goal in the limits")
    config = ROOT / "flow" / "config.mk"
    aspect = float(make_setting(config, "CORE_ASPECT_RATIO"))
    report("size", abs(height - aspect * width) < EPSILON and width * height <= area_limit[0] + EPSILON
           and on_grid(width, 0, site_width) and on_grid(height, 0, 2 * site_height),
           f"{width:g} x {height:g} um, aspect {height / width:g} (flow {aspect:g}), "
           f"{width * height:g} um2 (limit {area_limit[0]:g}), whole sites and double rows")
    report("site", lef["site"] == site_name, f"{lef['site']} (platform {site_name}, {site_width} x {site_height} um)")

    # the notch's corner as the outline step rounds it: x to four sites, y so that the corner less
    # the core margin lies on the 2.16 um grid of SRAM row A's bottom
    notch_width = float(make_setting(config, "LZP_NOTCH_WIDTH"))
    notch_height = float(make_setting(config, "LZP_NOTCH_HEIGHT"))
    margin = float(make_setting(config, "LZP_CORE_MARGIN"))
    sram_y_step = 2.16
    notch_x = round(round((1 - notch_width) * width / (4 * site_width)) * 4 * site_width, 4)
    notch_y = round(margin + round(((1 - notch_height) * height - margin) / sram_y_step) * sram_y_step, 4)
    notch = (notch_x, notch_y, width, height)
    print(f"notch from ({notch_x:.3f}, {notch_y:.3f}) to ({width:g}, {height:g}) um")
    arms = [(0.0, 0.0, width, notch_y), (0.0, notch_y, notch_x, height)]

    # obstructions
    directions = layer_directions(platform)
    in_notch = [(layer, r) for layer, r in lef["obstructions"] if overlap_area(r, notch) > 0]
    report("notch free of obstructions", not in_notch,
           f"{len(in_notch)} in the notch" + (f", first {in_notch[0]}" if in_notch else "")
           + f", {len(lef['obstructions'])} obstructions in all")
    layers = {layer for layer, _ in lef["obstructions"]}
    uncovered = [layer for layer in sorted(directions)
                 if not all(covered(arm, [r for l, r in lef["obstructions"] if l == layer]) for arm in arms)]
    report("obstructions cover the L", not uncovered and set(directions) <= layers,
           f"routing layers {' '.join(sorted(directions))}" + (f", not covered on {uncovered}" if uncovered else ""))

    # pins
    pin_notch = [(pin["name"], layer) for pin in lef["pins"].values() for layer, r in pin["shapes"]
                 if overlap_area(r, notch) > 0]
    report("notch free of pins", not pin_notch, f"{len(pin_notch)} pin shapes in the notch {pin_notch[:3]}")
    power = [pin for pin in lef["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    power_layers = {layer for pin in power for layer, _ in pin["shapes"]}
    report("supply pins", sorted(pin["name"] for pin in power) == ["VDD", "VSS"] and power_layers == {"M9"},
           f"{' '.join(sorted(pin['name'] for pin in power))} on {' '.join(sorted(power_layers))}")

    track_grid = tracks(platform)
    edges = {
        "notch west": lambda r: abs(r[2] - notch_x) < EPSILON and r[1] >= notch_y - EPSILON and r[3] <= height + EPSILON,
        "notch south": lambda r: abs(r[3] - notch_y) < EPSILON and r[0] >= notch_x - EPSILON and r[2] <= width + EPSILON,
        "west": lambda r: abs(r[0]) < EPSILON and r[3] <= height + EPSILON,
        "south": lambda r: abs(r[1]) < EPSILON and r[2] <= width + EPSILON,
    }
    edge_layer = {"notch west": "M4", "west": "M4", "notch south": "M5", "south": "M5"}

    def edge_of(name):
        match = re.match(r"cand(\d+)_", name)
        if match:
            return "notch west" if int(match.group(1)) < 2 else "notch south"
        if re.match(r"tok\d+_", name):
            return "west"
        if re.match(r"(h\w+|clk|rst_n|scan_\w+|test_mode)(\[\d+\])?$", name):
            return "south"
        return None

    signal = [pin for pin in lef["pins"].values() if pin not in power]
    misplaced = []
    for pin in signal:
        edge = edge_of(pin["name"])
        if edge is None:
            misplaced.append(f"{pin['name']} belongs to no edge")
            continue
        if len(pin["shapes"]) != 1:
            misplaced.append(f"{pin['name']} has {len(pin['shapes'])} shapes")
            continue
        layer, r = pin["shapes"][0]
        if not edges[edge](r):
            misplaced.append(f"{pin['name']} off the {edge} edge at {r}")
        if layer != edge_layer[edge]:
            misplaced.append(f"{pin['name']} on {layer}, not {edge_layer[edge]}")
            continue
        x_offset, x_pitch, y_offset, y_pitch = track_grid[layer]
        if directions[layer] == "HORIZONTAL":
            if not on_grid((r[1] + r[3]) / 2, y_offset, y_pitch):
                misplaced.append(f"{pin['name']} off the {layer} tracks at y {(r[1] + r[3]) / 2:.4f}")
        elif not on_grid((r[0] + r[2]) / 2, x_offset, x_pitch):
            misplaced.append(f"{pin['name']} off the {layer} tracks at x {(r[0] + r[2]) / 2:.4f}")
    report("pins on their edges, layers and tracks", not misplaced,
           f"{len(signal)} signal pins" + (f", {len(misplaced)} misplaced, first: {'; '.join(misplaced[:3])}"
                                           if misplaced else ""))

    # lane order: lanes 0 and 1 down the notch's west edge, 2 and 3 along its south edge
    # from the west, tokens down the west edge
    def span(prefix, axis):
        values = [(r[axis] + r[axis + 2]) / 2 for pin in signal if pin["name"].startswith(prefix)
                  for _, r in pin["shapes"]]
        return (min(values), max(values)) if values else None

    order = []
    for first, second, axis in (("cand0_", "cand1_", 1), ("tok0_", "tok1_", 1), ("tok1_", "tok2_", 1),
                                ("tok2_", "tok3_", 1), ("cand3_", "cand2_", 0)):
        upper, lower = span(first, axis), span(second, axis)
        if upper is None or lower is None or upper[0] <= lower[1]:
            order.append(f"{first}* not {'north' if axis else 'east'} of {second}*")
    report("lane order", not order, "; ".join(order) if order else
           "cand0 north of cand1, cand2 west of cand3, tok0 to tok3 north to south")

    # ports in every view
    reference = rtl_ports(ROOT / "rtl" / "lzp_slice.sv")
    supplies = {pin["name"] for pin in power}
    sources = {"LEF": {pin["name"]: pin["direction"] for pin in signal}}
    libraries = {}
    for mode in MODES:
        for corner in CORNERS:
            libraries[mode, corner] = liberty_pins(parse_liberty(views / model_name(mode, corner)))
            label = f"{corner} Liberty" if mode == "func" else f"{corner} {mode} Liberty"
            sources[label] = {name: pin.attributes.get("direction", "").upper()
                              for name, pin in libraries[mode, corner].items() if name not in supplies}
    if arguments.netlist:
        sources["netlist"] = netlist_ports(arguments.netlist)
    else:
        print("note: no netlist given, so the views are compared without it")
    for source, ports in sources.items():
        missing = sorted(set(reference) - set(ports))
        extra = sorted(set(ports) - set(reference))
        turned = sorted(name for name in set(reference) & set(ports) if reference[name] != ports[name])
        report(f"ports of the {source}", not (missing or extra or turned),
               f"{len(ports)} against {len(reference)} in the RTL; missing {missing[:3]}, extra {extra[:3]}, "
               f"other direction {turned[:3]}")

    # library names
    # a top loads the late and early models of both modes side by side, so each needs a name of its own
    named = []
    for mode in MODES:
        for early in (False, True):
            for corner in CORNERS:
                text = (views / model_name(mode, corner, early)).read_text()
                library = re.search(r"^library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
                cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
                found = library.group(1) if library else None
                if found != library_name(mode, early) or cells != ["lzp_slice"]:
                    named.append(f"{model_name(mode, corner, early)}: library {found}, cells {cells}")
    report("library names", not named,
           f"{', '.join(library_name(mode, early) for mode in MODES for early in (False, True))} at every corner, "
           f"each with the one cell lzp_slice" + (f"; {len(named)} misnamed, first: {'; '.join(named[:3])}" if named else ""))

    # each corner written alone
    for mode in MODES:
        source_sdc = constraints / f"lzp_slice.{mode}.sdc"
        load = sdc_number(source_sdc.read_text(), r"^set_load\s+(\S+)\s+\[all_outputs\]", source_sdc)
        outputs = {}
        tree = {}
        for corner in CORNERS:
            outputs[corner] = {}
            tree[corner] = {}
            for name, pin in libraries[mode, corner].items():
                for timing in arcs(pin, "rising_edge"):
                    for kind in ("cell_rise", "cell_fall"):
                        outputs[corner][(name, timing.attributes["related_pin"], kind)] = \
                            at_load(timing.groups(kind)[0], load)
                for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    for timing in arcs(pin, kind):
                        for edge in ("cell_rise", "cell_fall"):
                            tree[corner][(name, kind, edge)] = at_load(timing.groups(edge)[0], 0)
        label = "" if mode == "func" else f" {mode}"
        for faster, slower in (("fast", "typical"), ("typical", "slow"), ("fast", "slow")):
            keys = set(outputs[faster]) | set(outputs[slower])
            not_below = sorted(key for key in keys if key not in outputs[faster] or key not in outputs[slower]
                               or outputs[faster][key] >= outputs[slower][key])
            tree_keys = set(tree[faster]) | set(tree[slower])
            tree_not_below = sorted(key for key in tree_keys if key not in tree[faster] or key not in tree[slower]
                                    or tree[faster][key] >= tree[slower][key])
            report(f"{faster}{label} model below {slower}",
                   bool(keys) and not not_below and bool(tree_keys) and not tree_not_below,
                   f"{len(keys)} clock-to-output arcs at {load:g} fF, worst {max(outputs[faster].values()):.1f} "
                   f"against {max(outputs[slower].values()):.1f} ps; {len(not_below)} not below"
                   + (f", first {not_below[0]}" if not_below else "")
                   + f"; clock tree paths {len(tree_not_below)} not below")

    # the budget's driver stays out of every model; the model's session states that it read the
    # SDC without it, since the tables alone can't show a driver
    for mode in MODES:
        for corner in CORNERS:
            first = (views / model_name(mode, corner)).read_text().splitlines()[0]
            report(f"{corner}{'' if mode == 'func' else ' ' + mode} model undriven", "inputs undriven" in first,
                   first[:100])

    # test controls
    # a port that a mode's SDC holds by case analysis has no arc in that mode's models, and a
    # free one is timed with a setup and a hold check at every corner, so a model written with
    # the other mode's SDC fails here
    for mode in MODES:
        source_sdc = constraints / f"lzp_slice.{mode}.sdc"
        held = set(re.findall(r"^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?(\w+)\}?\]",
                              source_sdc.read_text(), re.M))
        wrong = []
        for corner in CORNERS:
            for name in TEST_CONTROLS:
                pin = libraries[mode, corner].get(name)
                kinds = {timing.attributes.get("timing_type") for timing in pin.groups("timing")} if pin else set()
                if pin is None:
                    wrong.append(f"{corner} {name}: no pin")
                elif name in held and kinds:
                    wrong.append(f"{corner} {name}: held, but arcs {sorted(kinds)}")
                elif name not in held and not {"setup_rising", "hold_rising"} <= kinds:
                    wrong.append(f"{corner} {name}: free, but arcs {sorted(kinds)}")
        free = [name for name in TEST_CONTROLS if name not in held]
        report(f"test controls in the {mode} models", not wrong,
               (f"{' '.join(sorted(held))} held by case analysis, without arcs" if held else "none held")
               + (f"; {' '.join(free)} free, with setup and hold arcs" if free else "")
               + (f"; {len(wrong)} misses, first: {'; '.join(wrong[:3])}" if wrong else ""))

    # port budgets at SS
    # The arcs count from the clock pins, the budgets from the clock's mean arrival at the
    # registers. The handed-over SDC counts from the clock pins as well, so its delays must be
    # the budgets moved by one reference arrival a clock, and with the arcs they must fit the period.
    # The clock pins and the resets, which the SDCs bound with path delays, have no port budget.
    config = tomllib.loads((ROOT / "signoff" / "lzp_slice.toml").read_text())
    resets = {name for entry in config.get("crossing", []) if entry.get("scheme") == "reset" for name in entry["from"]}
    # a port without an arc must be one that the sign-off configuration allows to be unread or constant
    allowed = []
    for entry in config.get("allow", []):
        if entry.get("what") in ("unread_input", "constant_output"):
            allowed += [(entry["what"], name) for name in entry["names"]]
    for mode in MODES:
        source_sdc = constraints / f"lzp_slice.{mode}.sdc"
        source_text = source_sdc.read_text()
        load = sdc_number(source_text, r"^set_load\s+(\S+)\s+\[all_outputs\]", source_sdc)
        handed = views / f"lzp_slice.{mode}.sdc"
        arrivals = header_arrivals(handed)
        periods = clock_periods(source_text, source_sdc)
        clock_ports = set(re.findall(r"^create_clock\b.*\[get_ports\s+(\w+)\]", source_text, re.M))
        uncertainty = sdc_number(source_text, r"^set_clock_uncertainty -setup (\S+) \[all_clocks\]", source_sdc)
        budgets = []
        for entry in limits["timing"]["port"] + config["timing"]["port"]:
            if mode not in entry.get("modes", []):
                continue
            names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
            for direction in ("input", "output"):
                for unit in ("ns", "pct"):
                    if f"{direction}_{unit}" in entry:
                        budgets.append((names, direction.upper(), entry[f"{direction}_{unit}"][1], unit))
        delays = port_delays(handed)
        slow = libraries[mode, "slow"]
        results = []
        unchecked = []
        for names, direction, amount, unit in budgets:
            ports = sorted(name for name in reference if reference[name] == direction
                           and name not in clock_ports | resets and any(matches(name, pattern) for pattern in names))
            if not ports:
                report(f"budget {names[0]}", False, "matches no port")
                continue
            worst = None
            for name in ports:
                found = [(clock, value) for kind, clock, side, value, patterns in delays
                         if kind.upper() == direction and side == "max"
                         and any(matches(name, pattern) for pattern in patterns)]
                if len(found) != 1:
                    results.append(f"{name}: {len(found)} max delays in the handed-over SDC")
                    continue
                clock, delay = found[0]
                if clock not in arrivals:
                    results.append(f"{name}: no arrival of {clock} in the handed-over SDC's header")
                    continue
                budget = amount * 1000.0 if unit == "ns" else amount / 100 * periods[clock]
                late = arrivals[clock]["slow"][1]
                moved = budget + late if direction == "INPUT" else budget - late
                if abs(moved - delay) > 0.002:
                    results.append(f"{name}: handed-over delay {delay:g} ps, budget {budget:g} ps moved to {moved:.3f}")
                limit = periods[clock] - uncertainty
                if direction == "INPUT":
                    values = [float(value) for timing in arcs(slow[name], "setup_rising")
                              for kind in ("rise_constraint", "fall_constraint")
                              for value in table(timing.groups(kind)[0])[1]]
                else:
                    values = [at_load(timing.groups(kind)[0], load) for timing in arcs(slow[name], "rising_edge")
                              for kind in ("cell_rise", "cell_fall")]
                if not values:
                    unchecked.append(name)
                    continue
                total = delay + max(values)
                if worst is None or total - limit > worst[0]:
                    worst = (total - limit, name, total, limit)
                if total > limit + EPSILON:
                    results.append(f"{name}: {max(values):.1f} ps arc and {delay:g} ps outside, "
                                   f"{total:.1f} > {limit:g} ps")
            if worst:
                size = f"{amount * 1000.0:g} ps" if unit == "ns" else f"{amount:g}% of the period"
                print(f"{mode} budget {names[0]} {direction.lower()} {size}: worst {worst[1]} at {worst[2]:.1f} of "
                      f"{worst[3]:g} ps")
        for name in unchecked:
            what = "unread_input" if reference[name] == "INPUT" else "constant_output"
            if not any(kind == what and (matches(name, pattern) or matches(name, pattern + "[*]"))
                       for kind, pattern in allowed):
                results.append(f"{name}: no arc in the model, and not allowed as {what}")
        report("port budgets at SS" if mode == "func" else f"{mode} port budgets at SS", not results,
               f"{len(budgets)} budgets; {len(unchecked)} ports without an arc, each allowed as unread or constant"
               + (f"; {len(results)} misses, first: {'; '.join(results[:3])}" if results else ""))

    if failures:
        print(f"views QA failed: {len(failures)} checks ({', '.join(failures)})")
        return 1
    print("views QA passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL views QA could not run: {error}")
        sys.exit(1)
