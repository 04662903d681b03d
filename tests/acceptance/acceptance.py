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
NO_PATH = "none"


class Failure(Exception):
    pass


def view_files(views, netlist, corners):
    files = {
        "abstract": views / "lzp_slice.lef",
        "netlist": netlist,
        "func constraints": views / "lzp_slice.func.sdc",
        "shift constraints": views / "lzp_slice.shift.sdc",
    }
    for corner in corners:
        files[f"{corner} model"] = views / f"lzp_slice_{corner}.lib"
    return files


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


# budgets of the func mode, from the sign-off configuration and its limits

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


def func_budgets(config, ports, related):
    timing = config.get("timing", {})
    clocks = {}
    for clock in timing.get("clock", []):
        if "func" in clock.get("modes", []):
            hold, setup = clock["uncertainty_ns"]
            clocks[clock["name"]] = (clock["period_ns"] * 1000, hold * 1000, setup * 1000)
    driver = load = None
    for entry in timing.get("port", []):
        if "driver" in entry:
            driver, load = entry["driver"], entry["load_ff"]
    if set(clocks) != {"clk", "hclk"} or driver is None:
        raise Failure("the sign-off configuration gives no func clocks clk and hclk or no port driver")

    budgets = {}
    for entry in timing.get("port", []):
        if "func" not in entry.get("modes", []):
            continue
        patterns = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        for port, direction in ports.items():
            if not any(sdc_match(port, pattern) for pattern in patterns):
                continue
            side = "input" if direction == "input" else "output"
            if port in ("clk", "hclk") or port in budgets:
                continue
            owners = related.get(port, set())
            if len(owners) > 1:
                raise Failure(f"model pin {port} is timed against clocks {sorted(owners)}")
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
        print(f"views: no manifest in {views}, so the netlist and the flat layout are taken as given")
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
    source = (ROOT / entries["lzp_slice.lef"][1]).resolve()
    if source != flat_odb.resolve():
        raise Failure(f"the views were written from {entries['lzp_slice.lef'][1]}, not from {flat_odb}")
    print(f"views: {len(files)} files as the manifest lists them, written from {entries['lzp_slice.lef'][1]}")


def prepare(arguments):
    views, out = Path(arguments.views), Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    files = view_files(views, Path(arguments.netlist), arguments.corners)
    missing = [f"{kind} {path}" for kind, path in files.items() if not path.is_file()]
    if missing:
        raise Failure("missing views: " + ", ".join(missing))
    check_manifest(views, files, Path(arguments.flat_odb))

    # pins of every view
    lef, supplies = lef_pins(files["abstract"])
    netlist, buses = netlist_ports(files["netlist"])
    models = {}
    for corner in arguments.corners:
        pins, related = liberty_pins(files[f"{corner} model"])
        models[corner] = ({name: direction for name, direction in pins.items() if name not in supplies}, related)
    mismatches = []
    for kind, pins in [("abstract", lef)] + [(f"{corner} model", models[corner][0]) for corner in arguments.corners]:
        for name in sorted(set(pins) | set(netlist)):
            if pins.get(name) != netlist.get(name):
                mismatches.append(f"{name}: netlist {netlist.get(name)}, {kind} {pins.get(name)}")
    if mismatches:
        raise Failure(f"{len(mismatches)} pins differ between views, first: " + "; ".join(mismatches[:5]))

    # top netlist: one slice, every port wired straight to its pin
    declarations = [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in buses]
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in buses)
    names = ", ".join(name for _, _, name in buses)
    (out / "top.v").write_text(
        f"// generated by {GENERATOR} from {files['netlist'].name}\n"
        f"module lzp_top ({names});\n" + "\n".join(declarations) + "\n\n"
        f"  lzp_slice u_slice (\n{connections}\n  );\nendmodule\n")

    # port budgets, with the clock that the slow model relates each pin to
    config = read_config(ROOT / arguments.config)
    clocks, driver, load, budgets = func_budgets(config, netlist, models["slow"][1])
    for corner in arguments.corners:
        if models[corner][1] != models["slow"][1]:
            raise Failure(f"the {corner} model relates its pins to other clocks than the slow model")
    with (out / "budgets.tsv").open("w") as table:
        table.write(f"# generated by {GENERATOR} from {arguments.config}\n")
        for name, (period, hold, setup) in sorted(clocks.items()):
            table.write(f"clock\t{name}\t{period:g}\t{hold:g}\t{setup:g}\n")
        table.write(f"drive\t{driver}\t{load:g}\n")
        for port, (side, clock, low, high) in sorted(budgets.items()):
            table.write(f"port\t{port}\t{side}\t{clock or NO_PATH}\t{low:g}\t{high:g}\n")
    print(f"views: {len(netlist)} signal pins alike in the abstract, both models and the netlist; "
          f"{len(budgets)} with a func budget")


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


def read_budgets(out):
    clocks, ports, drive = {}, {}, None
    for line in (out / "budgets.tsv").read_text().splitlines():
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
            raise Failure(f"budgets.tsv: unparsed line '{line}'")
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


def constraints(arguments):
    """The top's constraints at one corner: the budgets, counted from the flat layout's reference register."""
    out = Path(arguments.out)
    clocks, ports, (driver, load) = read_budgets(out)
    references, _ = read_slacks(out / f"flat_{arguments.corner}.tsv")
    if set(references) != set(clocks):
        raise Failure(f"flat_{arguments.corner}.tsv gives reference arrivals for {sorted(references)}")
    lines = [f"# generated by {GENERATOR} from budgets.tsv and flat_{arguments.corner}.tsv",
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
    (out / f"top_{arguments.corner}.sdc").write_text("\n".join(lines) + "\n")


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare", help="check the view files and their pins, write the top netlist and budgets")
    step.add_argument("--views", required=True)
    step.add_argument("--config", default="signoff/lzp_slice.toml")
    step.add_argument("--netlist", required=True)
    step.add_argument("--flat-odb", required=True)
    step.add_argument("--corners", nargs="+", choices=sorted(CORNERS), required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=prepare)
    step = steps.add_parser("standalone", help="check that the handed-over constraints stand alone")
    step.add_argument("--views", required=True)
    step.set_defaults(run=standalone)
    step = steps.add_parser("constraints", help="write the top's constraints for one corner")
    step.add_argument("--out", required=True)
    step.add_argument("--corner", choices=sorted(CORNERS), required=True)
    step.set_defaults(run=constraints)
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
