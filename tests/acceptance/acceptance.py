#!/usr/bin/env python3
"""Steps of the hand-off views' acceptance test that run outside the tools."""

import argparse
import hashlib
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
GENERATOR = "tests/acceptance/acceptance.py"
CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
MODES = ("func", "shift")
NO_PATH = "none"


class Failure(Exception):
    pass


def view_files(views, netlist, corners):
    files = {
        "abstract": views / "lzp_slice.lef",
        "func constraints": views / "lzp_slice.func.sdc",
        "shift constraints": views / "lzp_slice.shift.sdc",
    }
    if netlist is not None:
        files["netlist"] = netlist
    for mode in MODES:
        library = "lzp_slice" if mode == "func" else f"lzp_slice_{mode}"
        for corner in corners:
            files[model_kind(mode, corner)] = views / f"{library}_{corner}.lib"
            files[model_kind(mode, corner, True)] = views / f"{library}_{corner}_early.lib"
    return files


def model_kind(mode, corner, early=False):
    return f"{corner}{'' if mode == 'func' else ' ' + mode}{' early' if early else ''} model"


def model_kinds(corners, mode="func"):
    return [model_kind(mode, corner, early) for corner in corners for early in (False, True)]


def suffix(mode):
    """Files of the func mode keep their names, and the shift mode's carry its name."""
    return "" if mode == "func" else f"_{mode}"


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# pins of each view, as {name: direction}

def lef_pins(path):
    text = path.read_text()
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    if macros != ["lzp_slice"]:
        raise Failure(f"{path.name} holds macros {macros}, not only lzp_slice")
    signals, supplies = {}, []
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        use = re.search(r"USE (\w+)", body)
        direction = re.search(r"DIRECTION (\w+)", body)
        if use is None or direction is None:
            raise Failure(f"{path.name}: pin {name} has no USE or DIRECTION")
        if use.group(1) in ("POWER", "GROUND"):
            supplies.append(name)
        else:
            signals[name] = direction.group(1).lower()
    return signals, supplies


def liberty_pins(path):
    text = path.read_text()
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    if cells != ["lzp_slice"]:
        raise Failure(f"{path.name} holds cells {cells}, not only lzp_slice")
    pins, related = {}, {}
    name = None
    for line in text.splitlines():
        found = re.search(r"\bpin\(\"?([^\")]+)\"?\)", line)
        if found:
            name = found.group(1)
            continue
        found = re.search(r"direction : (\w+);", line)
        if found and name is not None and name not in pins:
            pins[name] = found.group(1)
            continue
        found = re.search(r"related_pin : \"(\w+)\";", line)
        if found and name is not None:
            related.setdefault(name, set()).add(found.group(1))
    return pins, related


def netlist_ports(path):
    head = []
    with path.open() as netlist:
        for line in netlist:
            head.append(line)
            if line.strip().startswith(("wire", "assign")) or re.match(r"\s*\S+\s+\S+\s*\($", line):
                break
    text = "".join(head)
    if not re.search(r"^module lzp_slice\b", text, re.M):
        raise Failure(f"{path.name} does not begin with module lzp_slice")
    ports, buses = {}, []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        span = tuple(int(value) for value in width.strip("[]").split(":")) if width else None
        for name in (word.strip() for word in names.split(",")):
            buses.append((direction, width, name))
            for bit in bits(name, span):
                ports[bit] = direction
    if not ports:
        raise Failure(f"{path.name}: no port declarations found")
    return ports, buses


def abstract_ports(signals):
    """Ports and buses of the top as the abstract gives them, for a views folder without a netlist."""
    groups = {}
    for name, direction in signals.items():
        found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (found.group(1), int(found.group(2))) if found else (name, None)
        groups.setdefault(base, []).append((index, direction))
    ports, buses = {}, []
    for base, members in sorted(groups.items()):
        directions = {direction for _, direction in members}
        indices = sorted(index for index, _ in members if index is not None)
        if len(directions) != 1 or (indices and (len(indices) != len(members)
                                                 or indices != list(range(indices[0], indices[-1] + 1)))):
            raise Failure(f"abstract pins {base} do not form one port or one bus")
        direction = directions.pop()
        width = f"[{indices[-1]}:{indices[0]}]" if indices else ""
        buses.append((direction, width, base))
        for index in reversed(indices) if indices else [None]:
            ports[base if index is None else f"{base}[{index}]"] = direction
    return ports, buses


# budgets of each mode, from the sign-off configuration and its limits

def read_config(path):
    config = tomllib.loads(path.read_text())
    included = config.get("include")
    if included:
        extra = tomllib.loads((ROOT / included).read_text())
        for key, value in extra.items():
            if isinstance(value, dict) and isinstance(config.get(key), dict):
                for inner, items in value.items():
                    config[key].setdefault(inner, [])
                    config[key][inner] = items + config[key][inner]
            elif isinstance(value, list):
                config[key] = value + config.get(key, [])
            else:
                config.setdefault(key, value)
    return config


def mode_budgets(config, ports, related, mode, handed):
    timing = config.get("timing", {})
    clocks = {}
    for clock in timing.get("clock", []):
        if mode in clock.get("modes", []):
            hold, setup = clock["uncertainty_ns"]
            for name in ("clk", "hclk"):
                if sdc_match(name, clock["name"]):
                    clocks[name] = (clock["period_ns"] * 1000, hold * 1000, setup * 1000)
    driver = load = None
    for entry in timing.get("port", []):
        if "driver" in entry:
            driver, load = entry["driver"], entry["load_ff"]
    if set(clocks) != {"clk", "hclk"} or driver is None:
        raise Failure(f"the sign-off configuration gives no {mode} clocks clk and hclk or no port driver")
    # the resets are bounded by path delays in the SDCs and have no port budget
    resets = {name for entry in config.get("crossing", []) if entry.get("scheme") == "reset" for name in entry["from"]}

    budgets = {}
    for entry in timing.get("port", []):
        if mode not in entry.get("modes", []):
            continue
        patterns = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        for port, direction in ports.items():
            if not any(sdc_match(port, pattern) for pattern in patterns):
                continue
            side = "input" if direction == "input" else "output"
            if port in ("clk", "hclk") or port in resets or port in budgets:
                continue
            owners = related.get(port, set())
            if len(owners) > 1:
                # a pin with checks in both domains (scan_en in the shift mode) is budgeted on the
                # clock of its port delay in the handed-over SDC
                given = {clock for (pattern, entry_side, bound), (clock, _) in sdc_delays(handed).items()
                         if entry_side == side and bound == "-max" and sdc_match(port, pattern)}
                if len(given) != 1 or not given <= owners:
                    raise Failure(f"model pin {port} is timed against clocks {sorted(owners)}, and the handed-over "
                                  f"{mode} SDC gives it {sorted(given)}")
                owners = given
            clock = next(iter(owners), None)
            if f"{side}_ns" in entry:
                low, high = (value * 1000 for value in entry[f"{side}_ns"])
            elif f"{side}_pct" in entry and clock is not None:
                low, high = (value / 100 * clocks[clock][0] for value in entry[f"{side}_pct"])
            else:
                continue
            budgets[port] = (side, clock, low, high)
    return clocks, driver, load, budgets


def check_manifest(views, files, flat_odb):
    """Every view read here, and the flat layout, must be those that the views' manifest names."""
    manifest = views / "manifest.tsv"
    if not manifest.is_file():
        given = "the views are" if flat_odb is None else "the netlist and the flat layout are"
        print(f"views: no manifest in {views}, so {given} taken as given")
        return
    entries = {}
    for line in manifest.read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("#") or fields[0] == "view":
            continue
        if len(fields) != 4:
            raise Failure(f"manifest.tsv: unparsed line '{line}'")
        entries[fields[0]] = (fields[2], fields[3])
    for kind, path in files.items():
        name = "lzp_slice.v" if kind == "netlist" else path.name
        if name not in entries:
            raise Failure(f"the manifest does not list {name}")
        if hashlib.sha256(path.read_bytes()).hexdigest() != entries[name][0]:
            raise Failure(f"{path} is not the {name} that the manifest lists")
    if flat_odb is None:
        print(f"views: {len(files)} files as the manifest lists them, written from {entries['lzp_slice.lef'][1]}")
        return
    source = (ROOT / entries["lzp_slice.lef"][1]).resolve()
    if source != flat_odb.resolve():
        raise Failure(f"the views were written from {entries['lzp_slice.lef'][1]}, not from {flat_odb}")
    print(f"views: {len(files)} files as the manifest lists them, written from {entries['lzp_slice.lef'][1]}")


def prepare(arguments):
    views, out = Path(arguments.views), Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist_path = Path(arguments.netlist) if arguments.netlist else None
    files = view_files(views, netlist_path, arguments.corners)
    missing = [f"{kind} {path}" for kind, path in files.items() if not path.is_file()]
    if missing:
        raise Failure("missing views: " + ", ".join(missing))
    check_manifest(views, files, Path(arguments.flat_odb) if arguments.flat_odb else None)

    # pins of every view, held to the netlist, or to the abstract when there is none
    lef, supplies = lef_pins(files["abstract"])
    if netlist_path is None:
        netlist, buses = abstract_ports(lef)
        reference = "abstract"
    else:
        netlist, buses = netlist_ports(files["netlist"])
        reference = "netlist"
    models = {}
    kinds = [kind for mode in MODES for kind in model_kinds(arguments.corners, mode)]
    for kind in kinds:
        pins, related = liberty_pins(files[kind])
        models[kind] = ({name: direction for name, direction in pins.items() if name not in supplies}, related)
    mismatches = []
    for kind, pins in [("abstract", lef)] + [(kind, models[kind][0]) for kind in kinds]:
        for name in sorted(set(pins) | set(netlist)):
            if pins.get(name) != netlist.get(name):
                mismatches.append(f"{name}: {reference} {netlist.get(name)}, {kind} {pins.get(name)}")
    if mismatches:
        raise Failure(f"{len(mismatches)} pins differ between views, first: " + "; ".join(mismatches[:5]))

    # top netlist: one slice, every port wired straight to its pin
    declarations = [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in buses]
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in buses)
    names = ", ".join(name for _, _, name in buses)
    (out / "top.v").write_text(
        f"// generated by {GENERATOR} from {files.get('netlist', files['abstract']).name}\n"
        f"module lzp_top ({names});\n" + "\n".join(declarations) + "\n\n"
        f"  lzp_slice u_slice (\n{connections}\n  );\nendmodule\n")

    # port budgets of each mode, with the clock that the mode's slow model relates each pin to
    config = read_config(ROOT / arguments.config)
    counts = []
    for mode in MODES:
        slow = model_kind(mode, "slow")
        handed = views / f"lzp_slice.{mode}.sdc"
        clocks, driver, load, budgets = mode_budgets(config, netlist, models[slow][1], mode, handed)
        for kind in model_kinds(arguments.corners, mode):
            if models[kind][1] != models[slow][1]:
                raise Failure(f"the {kind} relates its pins to other clocks than the {slow}")
        with (out / f"budgets{suffix(mode)}.tsv").open("w") as table:
            table.write(f"# generated by {GENERATOR} from {arguments.config}, {mode} mode\n")
            for name, (period, hold, setup) in sorted(clocks.items()):
                table.write(f"clock\t{name}\t{period:g}\t{hold:g}\t{setup:g}\n")
            table.write(f"drive\t{driver}\t{load:g}\n")
            for port, (side, clock, low, high) in sorted(budgets.items()):
                table.write(f"port\t{port}\t{side}\t{clock or NO_PATH}\t{low:g}\t{high:g}\n")
        counts.append(f"{len(budgets)} with a {mode} budget")
    print(f"views: {len(netlist)} signal pins alike in the abstract, {len(models)} models"
          f"{' and the netlist' if netlist_path else ''}; {', '.join(counts)}")


def standalone(arguments):
    """The handed-over constraints must stand alone at the top."""
    views = Path(arguments.views)
    for mode in ("func", "shift"):
        path = views / f"lzp_slice.{mode}.sdc"
        if not path.is_file():
            raise Failure(f"no file {path}")
        text = path.read_text()
        sourced = re.findall(r"^\s*source\s+(\S+)", text, re.M)
        if sourced:
            raise Failure(f"{path.name} sources {', '.join(sourced)} and does not stand alone")
        for clock in ("clk", "hclk"):
            if not re.search(rf"create_clock\b.*-name\s+{clock}\b", text):
                raise Failure(f"{path.name} creates no clock {clock}")
    print("constraints: both modes stand alone and create clk and hclk")


def read_budgets(out, mode="func"):
    clocks, ports, drive = {}, {}, None
    for line in (out / f"budgets{suffix(mode)}.tsv").read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "clock" and len(fields) == 5:
            clocks[fields[1]] = tuple(float(value) for value in fields[2:])
        elif fields[0] == "drive" and len(fields) == 3:
            drive = (fields[1], float(fields[2]))
        elif fields[0] == "port" and len(fields) == 6:
            ports[fields[1]] = (fields[2], fields[3], float(fields[4]), float(fields[5]))
        else:
            raise Failure(f"budgets{suffix(mode)}.tsv: unparsed line '{line}'")
    return clocks, ports, drive


def read_slacks(path):
    if not path.is_file():
        raise Failure(f"no file {path}")
    references, slacks = {}, {}
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "reference" and len(fields) == 5:
            references[fields[1]] = (float(fields[3]), float(fields[4]))
        elif fields[0] == "port" and len(fields) == 5:
            slacks[fields[1]] = tuple(None if value == NO_PATH else float(value) for value in fields[3:])
        else:
            raise Failure(f"{path.name}: unparsed line '{line}'")
    if not slacks:
        raise Failure(f"{path.name} holds no port")
    return references, slacks


def read_references(path):
    if not path.is_file():
        raise Failure(f"no file {path}")
    references = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "reference":
            if len(fields) != 5:
                raise Failure(f"{path.name}: unparsed line '{line}'")
            references[fields[1]] = (float(fields[3]), float(fields[4]))
    return references


def handed_references(arguments):
    """Without a flat layout, the reference arrivals are the ones that the mode's handed-over SDC implies,
    each port delay less its budget, which must be one figure for each clock and bound."""
    out, mode = Path(arguments.out), arguments.mode
    _, ports, _ = read_budgets(out, mode)
    delays = sdc_delays(Path(arguments.views) / f"lzp_slice.{mode}.sdc")
    implied, failures = {}, []
    for port, (side, clock, low, high) in sorted(ports.items()):
        if clock == NO_PATH:
            continue
        for bound, budget in (("-max", high), ("-min", low)):
            found = [value for (pattern, entry_side, entry_bound), value in delays.items()
                     if entry_side == side and entry_bound == bound and sdc_match(port, pattern)]
            if len(found) != 1:
                failures.append(f"{port}: {len(found)} {side} delays {bound} in the handed-over SDC")
                continue
            sdc_clock, value = found[0]
            if sdc_clock != clock:
                failures.append(f"{port}: {side} delay on {sdc_clock}, the model relates it to {clock}")
                continue
            implied.setdefault((clock, bound), []).append(value - budget if side == "input" else budget - value)
    lines = [f"# generated by {GENERATOR} from lzp_slice.{mode}.sdc and budgets{suffix(mode)}.tsv"]
    for clock in sorted({clock for clock, _ in implied}):
        figures = []
        for bound in ("-max", "-min"):
            values = implied.get((clock, bound))
            if not values:
                failures.append(f"no {bound} port delay on {clock} in the handed-over SDC")
                figures.append(0.0)
                continue
            spread = max(values) - min(values)
            if spread > arguments.tolerance:
                failures.append(f"the {bound} port delays on {clock} imply reference arrivals "
                                f"{min(values):.3f} to {max(values):.3f} ps")
            figures.append(sum(values) / len(values))
            print(f"constraints: {len(values)} {bound} port delays on {clock} of the handed-over {mode} SDC imply a "
                  f"reference arrival of {figures[-1]:.3f} ps, spread {spread:.3f} ps")
        lines.append(f"reference\t{clock}\thanded-over\t{figures[0]:.3f}\t{figures[1]:.3f}")
    for line in failures[:12]:
        print(f"FAIL {line}")
    if failures:
        raise Failure(f"{len(failures)} port delays of the handed-over SDC do not follow the budgets")
    (out / f"handed_references{suffix(mode)}.tsv").write_text("\n".join(lines) + "\n")


def constraints(arguments):
    """The top's constraints at one corner: the budgets, counted from the flat layout's reference register."""
    out, mode = Path(arguments.out), arguments.mode
    clocks, ports, (driver, load) = read_budgets(out, mode)
    source = Path(arguments.references) if arguments.references else out / f"flat_{arguments.corner}.tsv"
    references = read_references(source)
    if set(references) != set(clocks):
        raise Failure(f"{source.name} gives reference arrivals for {sorted(references)}")
    lines = [f"# generated by {GENERATOR} from budgets{suffix(mode)}.tsv and {source.name}",
             "set_units -time ps -capacitance fF", ""]
    for name, (period, hold, setup) in sorted(clocks.items()):
        lines += [f"create_clock -name {name} -period {period:g} [get_ports {name}]",
                  f"set_clock_uncertainty -setup {setup:g} [get_clocks {name}]",
                  f"set_clock_uncertainty -hold {hold:g} [get_clocks {name}]"]
    lines += ["set_propagated_clock [all_clocks]", "",
              f"set_driving_cell -lib_cell {driver} -pin Y [all_inputs]",
              f"set_load {load:g} [all_outputs]", ""]
    for port, (side, clock, low, high) in sorted(ports.items()):
        if clock == NO_PATH:
            continue
        late, early = references[clock]
        # the neighbour's flops are clocked with the slice's reference register
        if side == "input":
            delays = (high + late, low + early)
        else:
            delays = (high - late, low - early)
        for bound, delay in zip(("-max", "-min"), delays):
            lines.append(f"set_{side}_delay -clock {clock} {bound} {delay:.3f} [get_ports {{{port}}}]")
    (out / f"top{suffix(mode)}_{arguments.corner}.sdc").write_text("\n".join(lines) + "\n")


def sdc_match(name, pattern):
    """get_ports matching, where only * and ? are wildcards and brackets are bus brackets."""
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, name) is not None


def sdc_delays(path):
    """{(port pattern, side, bound): (clock, ps)} of the resolved port delays of a handed-over SDC."""
    delays = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        found = re.match(r"\s*set_(input|output)_delay\s+(.*)$", line)
        if not found:
            continue
        side, words = found.group(1), found.group(2)
        parsed = re.fullmatch(r"-clock\s+(\w+)\s+(?:(-max|-min)\s+)?(-?[\d.]+)\s+"
                              r"\[get_ports\s+(?:\{([^}]+)\}|([^\s{}]+))\]", words.strip())
        if not parsed:
            raise Failure(f"{path.name}:{number}: port delay not in resolved form: {line.strip()}")
        clock, bound, value, listed, single = parsed.groups()
        patterns = listed or single
        for pattern in patterns.split():
            for each in ([bound] if bound else ["-max", "-min"]):
                delays[(pattern, side, each)] = (clock, float(value))
    return delays


def handed_budgets(arguments):
    """The handed-over func SDC's port delays must be the budgets counted from the flat layout's
    reference registers, the late arrival at the slow corner in max and the early one at the fast corner in min."""
    out = Path(arguments.out)
    _, ports, _ = read_budgets(out)
    late, _ = read_slacks(out / "flat_slow.tsv")
    early, _ = read_slacks(out / "flat_fast.tsv")
    delays = sdc_delays(Path(arguments.views) / "lzp_slice.func.sdc")
    failures, checked, worst = [], 0, 0.0
    for port, (side, clock, low, high) in sorted(ports.items()):
        if clock == NO_PATH:
            clock = None
        for bound, budget in (("-max", high), ("-min", low)):
            found = [(pattern, value) for (pattern, entry_side, entry_bound), value in delays.items()
                     if entry_side == side and entry_bound == bound and sdc_match(port, pattern)]
            if len(found) != 1:
                failures.append(f"{port}: {len(found)} {side} delays {bound} in the handed-over SDC")
                continue
            pattern, (sdc_clock, value) = found[0]
            if clock is not None and sdc_clock != clock:
                failures.append(f"{port}: {side} delay on {sdc_clock}, the model relates it to {clock}")
                continue
            reference = late[sdc_clock][0] if bound == "-max" else early[sdc_clock][1]
            expected = budget + reference if side == "input" else budget - reference
            checked += 1
            worst = max(worst, abs(value - expected))
            if abs(value - expected) > arguments.tolerance:
                failures.append(f"{port} {side} {bound}: {value:.3f} ps in the SDC, {expected:.3f} ps from the flat layout")
    print(f"constraints: {checked} port delays of the handed-over func SDC, largest difference {worst:.3f} ps "
          f"from the budgets at the flat layout's reference registers")
    for line in failures[:12]:
        print(f"FAIL {line}")
    if failures:
        raise Failure(f"{len(failures)} port delays of the handed-over SDC differ by more than {arguments.tolerance:g} ps")


def bad_abstract(arguments):
    """A copy of the abstract with one obstruction in the notch, which the notch check must refuse."""
    text = f"# generated by {GENERATOR} from {Path(arguments.lef).name}, with an obstruction in the notch\n"
    text += Path(arguments.lef).read_text()
    obstruction = "    LAYER M4 ;\n     RECT  200 100 201 101 ;\n"
    if re.search(r"^\s*OBS\s*$", text, re.M):
        text = re.sub(r"^(\s*OBS\s*\n)", lambda found: found.group(1) + obstruction, text, count=1, flags=re.M)
    else:
        text = re.sub(r"^(END lzp_slice)", "  OBS\n" + obstruction + "  END\n" + r"\1", text, count=1, flags=re.M)
    Path(arguments.out).write_text(text)


def compare(arguments):
    out = Path(arguments.out)
    _, ports, _ = read_budgets(out)
    tolerance = arguments.tolerance
    rows, failures = [], []
    for corner in arguments.corners:
        _, flat = read_slacks(out / f"flat_{corner}.tsv")
        _, model = read_slacks(out / f"model_{corner}.tsv")
        for port in sorted(ports):
            if port not in flat or port not in model:
                failures.append((float("inf"), f"{corner} {port}: not timed in the "
                                 f"{'flat layout' if port not in flat else 'model'}"))
                continue
            for check, flat_slack, model_slack in zip(("setup", "hold"), flat[port], model[port]):
                if (flat_slack is None) != (model_slack is None):
                    failures.append((float("inf"), f"{corner} {check} {port}: flat {flat_slack}, model {model_slack}"))
                    rows.append((corner, check, port, flat_slack, model_slack, None))
                    continue
                difference = None if flat_slack is None else model_slack - flat_slack
                rows.append((corner, check, port, flat_slack, model_slack, difference))
                if difference is not None and abs(difference) > tolerance:
                    failures.append((abs(difference), f"{corner} {check} {port}: model {model_slack:.1f} ps, "
                                     f"flat {flat_slack:.1f} ps, difference {difference:+.1f} ps"))

    def text(value):
        return NO_PATH if value is None else f"{value:.1f}"

    with (out / "port_slack.tsv").open("w") as table:
        table.write(f"# generated by {GENERATOR}; slacks in ps, difference = model - flat\n")
        table.write("corner\tcheck\tport\tflat\tmodel\tdifference\n")
        for corner, check, port, flat_slack, model_slack, difference in rows:
            table.write(f"{CORNERS[corner]}\t{check}\t{port}\t{text(flat_slack)}\t{text(model_slack)}\t{text(difference)}\n")

    # by port group: worst slack of each side and the range of differences
    groups = {}
    for corner, check, port, flat_slack, model_slack, difference in rows:
        if difference is None:
            continue
        group = re.sub(r"\[\d+\]$", "", port)
        groups.setdefault((corner, check, group), []).append((flat_slack, model_slack, difference))
    untimed = sorted({port for _, _, port, flat_slack, _, _ in rows if flat_slack is None})
    print(f"{len(ports)} budgeted ports, {len(untimed)} without a path in the flat layout and the model: "
          f"{' '.join(untimed)}")
    print("corner check group ports worst_flat worst_model difference_min difference_max")
    for (corner, check, group), values in sorted(groups.items()):
        differences = [value[2] for value in values]
        print(f"{CORNERS[corner]} {check} {group} {len(values)} {min(value[0] for value in values):.1f} "
              f"{min(value[1] for value in values):.1f} {min(differences):+.1f} {max(differences):+.1f}")
    failures.sort(key=lambda failure: -failure[0])
    for _, line in failures[:12]:
        print(f"FAIL {line}")
    if failures:
        raise Failure(f"{len(failures)} of {len(rows)} port checks differ from the flat layout by more than "
                      f"{tolerance:g} ps")
    print(f"every port within {tolerance:g} ps of the flat layout at every corner")


def model_budgets(arguments):
    """Without a flat layout, the models' port timing at the top: every port that the models relate to a
    clock must be timed at every corner and no other, setup must meet the budgets with the slow model and
    hold with the fast early model, the corners whose reference arrivals the handed-over SDC carries."""
    out, mode = Path(arguments.out), arguments.mode
    _, ports, _ = read_budgets(out, mode)
    judged = {("slow", "setup"), ("fast", "hold")}
    label = "" if mode == "func" else f" {mode}"
    failures = []
    for corner in arguments.corners:
        _, model = read_slacks(out / f"model{suffix(mode)}_{corner}.tsv")
        worst = {}
        for port, (side, clock, low, high) in sorted(ports.items()):
            if port not in model:
                failures.append(f"{corner} {port}: not timed at the top")
                continue
            for check, slack in zip(("setup", "hold"), model[port]):
                if (clock == NO_PATH) != (slack is None):
                    failures.append(f"{corner} {check} {port}: slack {slack} with "
                                    f"{'no clock' if clock == NO_PATH else 'clock ' + clock} in the model")
                    continue
                if slack is not None and (check not in worst or slack < worst[check][0]):
                    worst[check] = (slack, port)
        for check in ("setup", "hold"):
            if check not in worst:
                failures.append(f"{corner} {check}: no port timed")
                continue
            slack, port = worst[check]
            verdict = "judged" if (corner, check) in judged else "not judged"
            print(f"model budgets{label} {CORNERS[corner]} {check}: worst port slack {slack:.1f} ps at {port} ({verdict})")
            if (corner, check) in judged and slack < 0:
                failures.append(f"{corner} {check} {port}: {slack:.1f} ps, the model misses the budget")
    for line in failures[:12]:
        print(f"FAIL {line}")
    if failures:
        raise Failure(f"{len(failures)} port checks of the{label} model timing failed")
    print(f"model budgets{label}: every port with a model path timed at {len(arguments.corners)} corners")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare", help="check the view files and their pins, write the top netlist and budgets")
    step.add_argument("--views", required=True)
    step.add_argument("--config", default="signoff/lzp_slice.toml")
    step.add_argument("--netlist", help="netlist view; without it, the ports are taken from the abstract")
    step.add_argument("--flat-odb", help="routed layout that the views must have been written from")
    step.add_argument("--corners", nargs="+", choices=sorted(CORNERS), required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=prepare)
    step = steps.add_parser("standalone", help="check that the handed-over constraints stand alone")
    step.add_argument("--views", required=True)
    step.set_defaults(run=standalone)
    step = steps.add_parser("constraints", help="write the top's constraints for one corner")
    step.add_argument("--out", required=True)
    step.add_argument("--corner", choices=sorted(CORNERS), required=True)
    step.add_argument("--references", help="reference arrivals in place of the flat layout's")
    step.add_argument("--mode", choices=MODES, default="func")
    step.set_defaults(run=constraints)
    step = steps.add_parser("handed-references", help="reference arrivals that the handed-over SDC implies")
    step.add_argument("--views", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--tolerance", type=float, required=True)
    step.add_argument("--mode", choices=MODES, default="func")
    step.set_defaults(run=handed_references)
    step = steps.add_parser("model-budgets", help="judge the model timing at the top without a flat layout")
    step.add_argument("--out", required=True)
    step.add_argument("--corners", nargs="+", choices=sorted(CORNERS), required=True)
    step.add_argument("--mode", choices=MODES, default="func")
    step.set_defaults(run=model_budgets)
    step = steps.add_parser("handed-budgets", help="compare the handed-over SDC's port delays with the budgets")
    step.add_argument("--views", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--tolerance", type=float, required=True)
    step.set_defaults(run=handed_budgets)
    step = steps.add_parser("bad-abstract", help="copy an abstract with an obstruction in the notch")
    step.add_argument("--lef", required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=bad_abstract)
    step = steps.add_parser("compare", help="compare the model's port slacks with the flat layout's")
    step.add_argument("--out", required=True)
    step.add_argument("--corners", nargs="+", choices=sorted(CORNERS), required=True)
    step.add_argument("--tolerance", type=float, required=True)
    step.set_defaults(run=compare)
    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except (Failure, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"FAIL {error}")


if __name__ == "__main__":
    main()
