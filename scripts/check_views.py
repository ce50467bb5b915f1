#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
SUPPLY_LAYER = "TopMetal1"
TOP_LAYERS = ("TopMetal2", "TopVia2")
CELL_LIBRARY = "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBRARY = "sg13g2_sram/lib/{}_typ_1p20V_25C.lib"
DELAY_TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
DERATE_TOLERANCE = 0.005

failures = []


def result(passed, part, detail):
    print(f"{'PASS' if passed else 'FAIL'} {part}: {detail}")
    if not passed:
        failures.append(part)


def pin_sides():
    config = Path(__file__).resolve().parent.parent / "flow" / "config.tcl"
    text = config.read_text() if config.exists() else ""
    sides = {}
    for side in ("west", "east"):
        match = re.search(rf"^set {side}_pins \{{([^}}]*)\}}", text, re.M)
        if not match:
            result(False, "lef", f"{config} gives no {side}_pins, so the pin sides cannot be checked")
            return None
        sides[side] = match.group(1).split()
    return sides


def read_lef(path, design):
    size = None
    pins = {}
    obstructions = []
    pin = None
    block = None
    layer = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        if words[0] == "MACRO":
            if words[1] != design:
                result(False, "lef", f"{path} describes {words[1]}, not {design}")
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
            block = "pin"
        elif words[0] == "OBS":
            block = "obs"
        elif words[0] == "PORT":
            block = "port"
        elif words[0] == "END":
            block = {"port": "pin", "pin": None, "obs": None}.get(block)
        elif words[0] == "USE" and block == "pin":
            pin["use"] = words[1]
        elif words[0] == "LAYER" and block in ("port", "obs"):
            layer = words[1]
        elif words[0] == "RECT" and block in ("port", "obs"):
            numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)][-4:]
            box = (layer, *numbers)
            (pin["shapes"] if block == "port" else obstructions).append(box)
        elif block in ("port", "obs"):
            result(False, "lef", f"unparsed line {number} of {path}: {raw.strip()}")
    return size, pins, obstructions


def check_lef(path, design):
    if not path.exists() or path.stat().st_size == 0:
        result(False, "lef", f"{path} is missing or empty")
        return
    size, pins, obstructions = read_lef(path, design)
    if size is None or not pins:
        result(False, "lef", f"{path} has no SIZE or no PIN")
        return
    width, height = size

    top = [f"{name} has a shape on {shape[0]}" for name, pin in pins.items() for shape in pin["shapes"] if shape[0] in TOP_LAYERS]
    top += [f"an obstruction on {box[0]}" for box in obstructions if box[0] in TOP_LAYERS]
    result(not top, "lef", "; ".join(sorted(set(top))) if top else f"nothing on {' or '.join(TOP_LAYERS)}")

    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None or pin["use"] != use:
            result(False, "lef", f"no {use} pin {name}")
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        full = [shape for shape in pin["shapes"] if shape[2] <= 0 and shape[4] >= height]
        result(layers == [SUPPLY_LAYER] and full, "lef",
               f"{name} has {len(full)} full-height straps, on {', '.join(layers) or 'no layer'} ({SUPPLY_LAYER} expected)")

    sides = pin_sides()
    if sides is None:
        return
    wrong = []
    counts = {"west": 0, "east": 0}
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        want = [side for side, patterns in sides.items() if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        found = set()
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if x0 <= 0:
                found.add("west")
            elif x1 >= width:
                found.add("east")
            elif y1 >= height:
                found.add("north")
            elif y0 <= 0:
                found.add("south")
            else:
                found.add("inside")
        if not pin["shapes"]:
            wrong.append(f"{name} has no shape")
        elif len(want) != 1:
            wrong.append(f"{name} is in {len(want)} side lists")
        elif found != set(want):
            wrong.append(f"{name} is on the {'/'.join(sorted(found))} edge, {want[0]} expected")
        else:
            counts[want[0]] += 1
    for line in wrong:
        result(False, "lef", line)
    if not wrong:
        result(True, "lef", f"{counts['west']} signal pins on the west edge and {counts['east']} on the east edge")


def check_sdc(path, netlist, build):
    if not path.exists() or path.stat().st_size == 0:
        result(False, "sdc", f"{path} is missing or empty")
        return
    text = path.read_text()
    problems = []
    if re.search(r"(^|[\s\[;])source\s", text, re.M):
        problems.append("sources another file")
    paths = re.findall(r"(?:^|[\s{\[\"'])(/[\w.-]+(?:/[\w.-]+)*)", text, re.M)
    if paths:
        problems.append(f"names the absolute path {paths[0]}")
    variables = re.findall(r"\$[\w:{(]+", text)
    if variables:
        problems.append(f"reads the variable {variables[0]}")
    for problem in problems:
        result(False, "sdc", f"{path.name} {problem}")
    if not problems:
        result(True, "sdc", f"{path.name} has no source, variable or absolute path")
    if netlist is not None:
        read_back(path, netlist, build)


def read_back(sdc, netlist, build):
    sta = shutil.which("sta")
    kit = os.environ.get("PDK_ROOT")
    if sta is None or kit is None:
        result(False, "sdc", f"cannot read {sdc.name} back: {'sta is not installed' if sta is None else 'PDK_ROOT is not set'}")
        return
    if not netlist.exists():
        result(False, "sdc", f"cannot read {sdc.name} back: {netlist} is missing")
        return
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist.read_text(), re.M)))
    libraries = [Path(kit) / "ihp-sg13g2/libs.ref" / CELL_LIBRARY]
    libraries += [Path(kit) / "ihp-sg13g2/libs.ref" / SRAM_LIBRARY.format(name) for name in macros]
    missing = [str(library) for library in libraries if not library.exists()]
    if missing:
        result(False, "sdc", f"cannot read {sdc.name} back: {', '.join(missing)} missing")
        return
    build.mkdir(parents=True, exist_ok=True)
    script = build / f"read_{sdc.stem}.tcl"
    log = build / f"read_{sdc.stem}.log"
    lines = [f"read_liberty {library}" for library in libraries]
    lines += [f"read_verilog {netlist.resolve()}", f"link_design {netlist.stem.removesuffix('_pg')}",
              'puts "views: reading the constraints"', f"read_sdc {sdc.resolve()}",
              'puts "views: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"']
    script.write_text("\n".join(lines) + "\n")
    try:
        run = subprocess.run([sta, "-no_init", "-no_splash", "-exit", str(script)], capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        result(False, "sdc", f"reading {sdc.name} back did not end within 900 s")
        return
    output = run.stdout + run.stderr
    log.write_text(output)
    if "views: reading the constraints" not in output:
        result(False, "sdc", f"the netlist did not load before {sdc.name}, see {log}")
        return
    after = output.split("views: reading the constraints", 1)[1]
    complaints = [line for line in after.splitlines() if re.search(r"error|warning|not found", line, re.I)]
    summary = re.search(r"views: (\d+) clocks, .*", after)
    if run.returncode != 0 or complaints or summary is None or summary.group(1) != "2":
        detail = complaints[0] if complaints else f"exit {run.returncode}, {summary.group(0) if summary else 'no summary line'}"
        result(False, "sdc", f"{sdc.name} read back alone: {detail}, see {log}")
    else:
        result(True, "sdc", f"{sdc.name} read back alone on {netlist.name}: {summary.group(0).removeprefix('views: ')}, no error or warning")


def model_tables(path):
    tables = {}
    pin = None
    kind = None
    related = None
    table = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
            continue
        if re.match(r"\s*timing\(\)", line):
            kind = None
            related = None
            continue
        match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r"\s*(\w+)\(\w*\)\s*\{", line)
        if match:
            table = match.group(1)
            continue
        if "values(" in line and table in DELAY_TABLES:
            match = re.match(r'\s*values\("([^"]+)"\);', line)
            if not match:
                result(False, "liberty", f"unparsed table at line {number} of {path}")
                return None
            key = (pin, related, kind, table)
            tables[key] = tables.get(key, ()) + tuple(float(value) for value in match.group(1).split(","))
    return tables


def clock_to_output(path):
    tables = model_tables(path)
    if tables is None:
        return None
    return {(pin, related, table): values for (pin, related, kind, table), values in tables.items()
            if kind == "rising_edge" and table in ("cell_rise", "cell_fall")}


def check_liberty(files, label=None):
    part = f"liberty {label}" if label else "liberty"
    tables = {}
    for corner in CORNERS:
        path = files.get(corner)
        if path is None or not path.exists() or path.stat().st_size == 0:
            result(False, part, f"the {corner} model {path} is missing or empty")
            return
        arcs = clock_to_output(path)
        if arcs is None:
            return
        if not arcs:
            result(False, part, f"{path} has no clock-to-output arc")
            return
        tables[corner] = arcs
    for index, first in enumerate(CORNERS):
        for second in CORNERS[index + 1:]:
            if tables[first] == tables[second]:
                result(False, part, f"{first} and {second} give the same clock-to-output")
    worst = {corner: max(max(values) for values in arcs.values()) for corner, arcs in tables.items()}
    ordered = worst["slow"] > worst["typical"] > worst["fast"]
    result(ordered, part, "largest clock-to-output in the tables " + ", ".join(f"{corner} {worst[corner]:.3f} ns" for corner in CORNERS)
           + ("" if ordered else ", not slowest at the slow corner and fastest at the fast one"))


def read_derates(path):
    if not path.exists():
        result(False, "derates", f"{path} does not exist")
        return None
    derates = {}
    text = path.read_text().replace("\\\n", " ")
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] != "set_timing_derate":
            continue
        sides = [word[1:] for word in words[1:] if word in ("-early", "-late")]
        kinds = [word[1:] for word in words[1:] if word in ("-cell_delay", "-net_delay")]
        values = [word for word in words[1:] if re.match(r"^\d+(\.\d+)?$", word)]
        if len(sides) != 1 or len(values) != 1 or len(sides) + len(kinds) + 1 != len(words) - 1:
            result(False, "derates", f"{path.name} has a derate other than an early or late cell or net delay derate: {line.strip()}")
            return None
        for kind in kinds or ("cell_delay", "net_delay"):
            derates.setdefault(sides[0], {})[kind] = float(values[0])
    if sorted(derates) != ["early", "late"] or any(len(kinds) != 2 for kinds in derates.values()):
        result(False, "derates", f"{path.name} does not give early and late derates of both cell and net delays")
        return None
    return {side: (min(kinds.values()), max(kinds.values())) for side, kinds in derates.items()}


def tree_paths(tables, clock):
    shortest = [min(values) for (pin, _, kind, _), values in tables.items() if pin == clock and kind == "min_clock_tree_path"]
    longest = [max(values) for (pin, _, kind, _), values in tables.items() if pin == clock and kind == "max_clock_tree_path"]
    if not shortest or not longest:
        return None
    return min(shortest), max(longest)


def check_derates(plain_files, derated_files, derates, label):
    for corner in CORNERS:
        part = f"derates {label} {corner}"
        plain_path = plain_files[corner]
        derated_path = derated_files[corner]
        if not plain_path.exists() or not derated_path.exists():
            result(False, part, f"{plain_path.name} or {derated_path.name} is missing")
            continue
        plain = model_tables(plain_path)
        derated = model_tables(derated_path)
        if plain is None or derated is None:
            continue
        if set(plain) != set(derated):
            result(False, part, f"{derated_path.name} and {plain_path.name} do not have the same arcs")
            continue
        clocks = sorted({pin for (pin, _, kind, _) in plain if kind == "max_clock_tree_path"})
        if not clocks:
            result(False, part, f"{plain_path.name} has no clock tree path")
            continue
        figures = []
        failed = len(failures)
        for clock in clocks:
            paths = (tree_paths(plain, clock), tree_paths(derated, clock))
            if None in paths or min(paths[0]) <= 0:
                result(False, part, f"{clock} has no minimum and maximum clock tree path in {plain_path.name} or {derated_path.name}")
                continue
            for index, (name, side) in enumerate((("min", "early"), ("max", "late"))):
                ratio = paths[1][index] / paths[0][index]
                low, high = derates[side]
                if not low - DERATE_TOLERANCE <= ratio <= high + DERATE_TOLERANCE:
                    expected = f"{low:.3f}" if low == high else f"{low:.3f} to {high:.3f}"
                    result(False, part, f"{clock} {name} clock tree path {paths[1][index]:.3f} ns is {ratio:.3f} times "
                           f"the {paths[0][index]:.3f} ns without derates, {expected} expected from the {side} derate")
                figures.append(f"{clock} {name} {paths[1][index]:.3f} ns ({ratio:.3f})")
        lower = [key for key, values in plain.items() if key[2] != "min_clock_tree_path"
                 and any(new < old - 0.0005 for new, old in zip(derated[key], values))]
        for pin, related, kind, table in lower[:5]:
            result(False, part, f"{kind} {table} of {pin} from {related} is lower than without derates")
        if len(lower) > 5:
            result(False, part, f"{len(lower) - 5} more arcs are lower than without derates")
        if len(failures) == failed:
            result(True, part, f"{', '.join(figures)}, no check or delay lower than without derates")


def model_files(folder, design):
    sets = {}
    for mode in MODES:
        prefix = design if mode == "func" else f"{design}_{mode}"
        sets[mode] = {corner: folder / f"{prefix}_{corner}.lib" for corner in CORNERS}
        sets[f"{mode} derated"] = {corner: folder / f"{prefix}_{corner}_derated.lib" for corner in CORNERS}
    return sets


def check_models(folder, design):
    sets = model_files(folder, design)
    files = [path for corners in sets.values() for path in corners.values()]
    empty = [path.name for path in files if not path.exists() or path.stat().st_size == 0]
    result(not empty, "models", f"missing or empty: {', '.join(empty)}" if empty else f"{len(files)} timing models in {folder}")
    for label, corners in sets.items():
        check_liberty(corners, label)
    for mode in MODES:
        derates = read_derates(folder / f"{design}_{mode}.sdc")
        if derates is not None:
            check_derates(sets[mode], sets[f"{mode} derated"], derates, mode)


def read_clock_reference(path):
    if not path.exists():
        result(False, "clock paths", f"{path} does not exist")
        return None, None
    text = path.read_text()
    tolerance = re.search(r"^set clock_tolerance\s+([\d.]+)\s*$", text, re.M)
    table = re.search(r"^set clock_reference \{\n(.*?)^\}", text, re.M | re.S)
    if tolerance is None or table is None:
        result(False, "clock paths", f"{path} gives no clock_tolerance or no clock_reference table")
        return None, None
    reference = {}
    for line in table.group(1).splitlines():
        words = line.split()
        if not words:
            continue
        if len(words) != 6 or not all(re.match(r"^-?\d+\.\d+$", word) for word in words[2:]):
            result(False, "clock paths", f"unparsed line in {path}: {line.strip()}")
            return None, None
        reference[(words[0], words[1])] = tuple(float(word) for word in words[3:])
    return reference, float(tolerance.group(1))


def read_clock_tables(path):
    tables = {}
    corner = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.match(r"^(\w+) corner: clock insertion delay in ns, from the clock pin$", line)
        if match:
            corner = match.group(1)
            tables[corner] = {}
            continue
        if corner is None:
            continue
        words = line.split()
        if not words:
            corner = None
        elif words[0] == "clock":
            continue
        elif len(words) == 7 and re.match(r"^\d+$", words[3]):
            try:
                tables[corner][words[0]] = (float(words[1]), float(words[2]), float(words[5]))
            except ValueError:
                result(False, "clock paths", f"unparsed line {number} of {path}: {line.strip()}")
                return None
        else:
            result(False, "clock paths", f"unparsed line {number} of {path}: {line.strip()}")
            return None
    return tables


def check_clock_paths(summary, reference_path):
    if not summary.exists() or summary.stat().st_size == 0:
        result(False, "clock paths", f"{summary} is missing or empty")
        return
    reference, tolerance = read_clock_reference(reference_path)
    tables = read_clock_tables(summary)
    if reference is None or tables is None:
        return
    if not reference:
        result(False, "clock paths", f"{reference_path} holds no figure")
    for corner in CORNERS:
        if corner not in tables:
            result(False, "clock paths", f"{summary} has no {corner} clock table")
    for corner, rows in tables.items():
        for clock in rows:
            if (clock, corner) not in reference:
                result(False, "clock paths", f"{clock} {corner}: no release 2.1 figure in {reference_path}")
    names = ("model min", "model max", "register mean")
    order = {corner: index for index, corner in enumerate(CORNERS)}
    for (clock, corner), expected in sorted(reference.items(), key=lambda item: (item[0][0], order.get(item[0][1], len(order)))):
        found = tables.get(corner, {}).get(clock)
        if found is None:
            result(False, "clock paths", f"{clock} {corner}: no row in the {corner} clock table of {summary}")
            continue
        moved = [new - old for new, old in zip(found, expected)]
        largest = max(moved, key=abs)
        figures = ", ".join(f"{name} {new:.3f} ns (release 2.1 {old:.3f})" for name, new, old in zip(names, found, expected))
        result(abs(largest) <= tolerance + 1e-9, "clock paths",
               f"{clock} {corner}: {figures}, largest move {largest:+.3f}, limit {tolerance:.3f}")


def main():
    parser = argparse.ArgumentParser(description="check the hand-off views")
    parser.add_argument("--views", type=Path, help="folder of views, every view is checked")
    parser.add_argument("--design", required=True)
    parser.add_argument("--build", type=Path, default=Path("build/checks/views"))
    parser.add_argument("--lef", type=Path)
    parser.add_argument("--sdc", type=Path, nargs="+")
    parser.add_argument("--netlist", type=Path, help="netlist on which --sdc is read back")
    parser.add_argument("--liberty", nargs="+", metavar="CORNER=FILE")
    parser.add_argument("--models", type=Path, help="folder whose timing models alone are checked, with the derates of its SDC files")
    parser.add_argument("--summary", type=Path, help="views summary whose clock tables are held to the reference")
    parser.add_argument("--clock-reference", type=Path, default=Path(__file__).resolve().parent.parent / "flow" / "clock_reference.tcl")
    arguments = parser.parse_args()
    design = arguments.design

    if arguments.views:
        views = arguments.views
        expected = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}_pg.v", "summary.rpt"]
        expected += [f"{design}_{corner}.spef" for corner in CORNERS]
        expected += [f"{design}_{mode}.sdc" for mode in MODES]
        empty = [name for name in expected if not (views / name).exists() or (views / name).stat().st_size == 0]
        result(not empty, "views", f"missing or empty: {', '.join(empty)}" if empty else f"{len(expected)} views besides the timing models in {views}")
        check_lef(views / f"{design}.lef", design)
        for mode in MODES:
            check_sdc(views / f"{design}_{mode}.sdc", views / f"{design}.v", arguments.build)
        check_models(views, design)
        check_clock_paths(views / "summary.rpt", arguments.clock_reference)
    if arguments.models:
        check_models(arguments.models, design)
    if arguments.lef:
        check_lef(arguments.lef, design)
    for path in arguments.sdc or []:
        check_sdc(path, arguments.netlist, arguments.build)
    if arguments.liberty:
        files = {}
        for item in arguments.liberty:
            corner, _, path = item.partition("=")
            files[corner] = Path(path)
        check_liberty(files)
    if arguments.summary:
        check_clock_paths(arguments.summary, arguments.clock_reference)
    if not (arguments.views or arguments.models or arguments.lef or arguments.sdc or arguments.liberty or arguments.summary):
        result(False, "views", "nothing to check: give --views, --models, --lef, --sdc, --liberty or --summary")

    if failures:
        print(f"check-views: FAIL ({len(failures)} failed)")
        sys.exit(1)
    print("check-views: PASS")


if __name__ == "__main__":
    main()
