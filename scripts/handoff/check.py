#!/usr/bin/env python3
import argparse
import collections
import hashlib
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(os.path.dirname(HERE))
PHYSICAL = re.compile(r"__(fill|tapvpwrvgnd|decap|diode)_")

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)
    return condition


def run(command, log, env=None):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                env=dict(os.environ, **(env or {})))
    text = open(log).read()
    if result.returncode != 0:
        raise SystemExit(f"FAIL  {' '.join(command)} exited {result.returncode}, see {log}")
    return text


def openroad(script, log, env):
    return run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
                os.path.join(HERE, script)], log, env)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def plain(name):
    return name.replace("\\", "")


# SDC
# Clocks, held ports and ports without a hold check, as the written SDC has
# them.
def read_sdc(path):
    text = open(path).read().replace("\\\n", " ")
    periods = {}
    held = set()
    no_hold = set()
    for line in text.splitlines():
        found = re.match(r"create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]", line)
        if found:
            periods[found.group(3)] = float(found.group(2))
        found = re.match(r"set_case_analysis \S+ \[get_ports \{(\S+)\}\]", line)
        if found:
            held.add(found.group(1))
        if line.startswith("set_false_path -hold") and "-to" not in line and "get_clocks" not in line:
            no_hold.update(re.findall(r"get_ports \{(\S+)\}", line))
    return periods, held, no_hold


# LIBERTY
# Library voltages, supply pins, and pins with their direction, clock flag,
# related supplies and arcs. Each arc keeps its related pin, type and first
# table value of each group.
def read_liberty(path):
    library = {"nom_voltage": None, "voltage_map": {}, "pg_pins": {}}
    pins = {}
    pin = arc = supply = None
    depth = pin_depth = 0
    for line in open(path):
        found = re.match(r"\s*nom_voltage\s*:\s*([-\d.]+)\s*;", line)
        if found and depth == 1:
            library["nom_voltage"] = float(found.group(1))
        found = re.match(r"\s*voltage_map\s*\(\s*\"?([^\",\s]+)\"?\s*,\s*([-\d.]+)\s*\)\s*;", line)
        if found:
            library["voltage_map"][found.group(1)] = float(found.group(2))
        found = re.match(r"\s*pg_pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
        if found:
            supply = library["pg_pins"].setdefault(found.group(1), {"pg_type": None, "voltage_name": None})
            pin_depth = depth
        elif supply is not None:
            found = re.match(r"\s*(pg_type|voltage_name)\s*:\s*\"?([^\";\s]+)\"?\s*;", line)
            if found:
                supply[found.group(1)] = found.group(2)
        found = re.match(r"\s*pin\(\"([^\"]+)\"\)", line)
        if found:
            pin = pins.setdefault(found.group(1), {"direction": None, "clock": False, "arcs": [],
                                                   "related_power_pin": None, "related_ground_pin": None})
            pin_depth = depth
        elif pin is not None:
            if "timing()" in line:
                arc = {"related": None, "type": None, "values": {}}
                pin["arcs"].append(arc)
            found = re.match(r"\s*direction : (\w+);", line)
            if found:
                pin["direction"] = found.group(1)
            if re.match(r"\s*clock : true;", line):
                pin["clock"] = True
            found = re.match(r"\s*(related_power_pin|related_ground_pin) : \"([^\"]+)\";", line)
            if found:
                pin[found.group(1)] = found.group(2)
            found = re.match(r"\s*related_pin : \"([^\"]+)\";", line)
            if found and arc:
                arc["related"] = found.group(1)
            found = re.match(r"\s*timing_type : (\w+);", line)
            if found and arc:
                arc["type"] = found.group(1)
            found = re.match(r"\s*(\w+)\((?:scalar|template_\d+)\)", line)
            if found and arc:
                group = found.group(1)
            found = re.match(r"\s*values\(\"([^,\"]+)", line)
            if found and arc:
                arc["values"][group] = float(found.group(1))
        depth += line.count("{") - line.count("}")
        if depth <= pin_depth:
            pin = arc = supply = None
    return library, pins


def nominal_voltage(path):
    for line in open(path):
        found = re.match(r"\s*nom_voltage\s*:\s*([-\d.]+)\s*;", line)
        if found:
            return float(found.group(1))


# SPEF
def spef_nets(path):
    names = {}
    nets = set()
    design = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*DESIGN \""):
                design = line.split('"')[1]
            elif re.match(r"\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                key = line.split()[1]
                nets.add(plain(names.get(key, key)))
    return design, nets


def yosys_stat(netlist, models, log):
    script = "; ".join(models + [f"read_verilog {netlist}", "hierarchy -check -top ddc_rx", "stat"])
    text = run(["yosys", "-p", script], log)
    cells = int(re.findall(r"^\s+(\d+) cells$", text, re.M)[-1])
    bits = int(re.findall(r"^\s+(\d+) port bits$", text, re.M)[-1])
    kinds = collections.Counter()
    for count, kind in re.findall(r"^\s+(\d+)\s+(sky130_\S+)$", text, re.M):
        kinds[kind] = int(count)
    return cells, bits, kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--corner", action="append", default=[], help="NAME:CELL_LIB")
    parser.add_argument("--mode", action="append", default=[])
    args = parser.parse_args()
    views = args.views
    logs = args.logs
    os.makedirs(logs, exist_ok=True)
    corners = dict(item.split(":", 1) for item in args.corner)
    view = lambda suffix: os.path.join(views, "ddc_rx" + suffix)
    for path in [view(".gds"), view(".lef"), view(".v"), view("_pg.v")] + \
            [view(f"_{c}.lib") for c in corners] + [view(f"_{c}.spef") for c in corners] + \
            [view(f"_{m}.sdc") for m in args.mode]:
        check(os.path.isfile(path) and os.path.getsize(path) > 0, f"{path} present")
    if failures:
        return 1

    # DESIGN, ABSTRACT AND LIBERTY READ BACK
    nets_file = os.path.join(logs, "nets.txt")
    text = openroad("readback.tcl", os.path.join(logs, "readback.log"), {
        "ODB": args.odb, "NETS": nets_file, "LEF": view(".lef"),
        "LIBS": " ".join(view(f"_{c}.lib") for c in corners)})
    die = tuple(float(v) for v in re.search(r"^die (\S+) (\S+)$", text, re.M).groups())
    ports = dict(re.findall(r"^port (\S+) (\S+) \S+$", text, re.M))
    instances = int(re.search(r"^instances (\d+)$", text, re.M).group(1))
    signal_ports = {p for p, kind in ports.items() if kind not in ("POWER", "GROUND")}

    # GDS
    check(sha256(view(".gds")) == sha256(args.gds), "GDS is the flow's final GDS")

    # LEF
    lef = re.search(r"^lef (\S+) (\S+)$", text, re.M)
    lef_size = tuple(float(v) for v in lef.groups()) if lef else None
    check(lef_size == die, f"LEF size {lef_size} against die {die}")
    lef_pins = {name: (kind, int(shapes)) for name, kind, shapes in re.findall(r"^lef_pin (\S+) (\S+) (\d+)$", text, re.M)}
    check(set(lef_pins) == set(ports), f"LEF has {len(lef_pins)} pins, design {len(ports)}; "
          f"missing {sorted(set(ports) - set(lef_pins))[:5]}, extra {sorted(set(lef_pins) - set(ports))[:5]}")
    check(all(lef_pins[p][0] == ports[p] for p in lef_pins if p in ports), "LEF pin uses match the design's")
    check(all(shapes > 0 for _, shapes in lef_pins.values()), "every LEF pin has a shape")

    # TIMING MODELS
    periods, held, no_hold = read_sdc(view("_func.sdc"))
    check(bool(periods), f"func SDC clocks {periods}")
    read_libraries = dict(re.findall(r"^liberty (\S+) (\d+)$", text, re.M))
    read_ports = collections.defaultdict(dict)
    for library, port, direction in re.findall(r"^liberty_port (\S+) (\S+) (\S+)$", text, re.M):
        read_ports[library][port] = direction
    warnings = [line for line in text.splitlines()
                if re.search(r"warning|error", line, re.I) and re.search(r"ddc_rx_\S+\.lib", line)]
    check(not warnings, "timing models read back without warnings " + "; ".join(warnings[:3]))
    supplies = {p: kind for p, kind in ports.items() if kind in ("POWER", "GROUND")}
    power = [p for p, kind in supplies.items() if kind == "POWER"]
    ground = [p for p, kind in supplies.items() if kind == "GROUND"]
    pg_types = {"POWER": "primary_power", "GROUND": "primary_ground"}
    models = {}
    for corner, cell_lib in corners.items():
        name = f"ddc_rx_{corner}"
        check(read_libraries.get(name) == "1", f"{name} read back with one cell")
        library, pins = read_liberty(view(f"_{corner}.lib"))
        models[corner] = pins
        check(set(pins) == signal_ports, f"{name}: {len(pins)} signal pins, design {len(signal_ports)}; "
              f"missing {sorted(signal_ports - set(pins))[:5]}, extra {sorted(set(pins) - signal_ports)[:5]}")

        # SUPPLY PINS
        # The supplies are pg_pin groups at the voltage of the corner's cell
        # library, named by no plain pin and no arc.
        expected = {p: (pg_types[kind], p) for p, kind in supplies.items()}
        groups = {p: (group["pg_type"], group["voltage_name"]) for p, group in library["pg_pins"].items()}
        check(bool(expected) and groups == expected, f"{name}: supply pins {groups}, expected {expected}")
        voltage = nominal_voltage(cell_lib)
        voltages = {p: (voltage if kind == "POWER" else 0.0) for p, kind in supplies.items()}
        maps = library["voltage_map"]
        check(voltage is not None and library["nom_voltage"] is not None and
              abs(library["nom_voltage"] - voltage) < 1e-6 and set(maps) == set(voltages) and
              all(abs(maps[p] - v) < 1e-6 for p, v in voltages.items()),
              f"{name}: nom_voltage {library['nom_voltage']}, voltage_map {maps}, cell library at {voltage} V")
        unrelated = [p for p, pin in pins.items()
                     if pin["related_power_pin"] not in power or pin["related_ground_pin"] not in ground]
        check(not unrelated, f"{name}: every signal pin related to {power} and {ground}, "
              f"{len(unrelated)} not: {unrelated[:5]}")
        supply_arcs = [f"{p} to {arc['related']}" for p, pin in pins.items() for arc in pin["arcs"]
                       if set((arc["related"] or "").split()) & set(supplies)]
        check(not supply_arcs, f"{name}: no arc related to a supply " + "; ".join(supply_arcs[:5]))
        seen = read_ports.get(name, {})
        wanted = {p: pins[p]["direction"] for p in signal_ports if p in pins}
        wanted.update({p: kind.lower() for p, kind in supplies.items()})
        check(bool(seen) and seen == wanted,
              f"{name}: OpenSTA reads {sum(d in ('power', 'ground') for d in seen.values())} supply and "
              f"{sum(d not in ('power', 'ground') for d in seen.values())} signal ports; differing "
              f"{sorted(p for p in set(seen) | set(wanted) if seen.get(p) != wanted.get(p))[:5]}")
        clocks = {p for p, pin in pins.items() if pin["clock"]}
        check(clocks == set(periods), f"{name}: clock pins {sorted(clocks)}")
        for clock in sorted(clocks & set(periods)):
            arcs = {arc["type"]: arc["values"] for arc in pins[clock]["arcs"]}
            low = arcs.get("min_clock_tree_path", {}).get("cell_rise")
            high = arcs.get("max_clock_tree_path", {}).get("cell_rise")
            check(low is not None and high is not None and 0 < low <= high < periods[clock],
                  f"{name}: {clock} insertion {low} to {high} ns")
        bad = []
        for port in sorted(signal_ports - set(periods)):
            pin = pins.get(port)
            if pin is None:
                continue
            kinds = {(arc["related"], arc["type"]) for arc in pin["arcs"]}
            related = {arc["related"] for arc in pin["arcs"]}
            if ports[port] == "CLOCK" or not related <= set(periods):
                bad.append(f"{port} related to {sorted(related)}")
            elif pin["direction"] == "output":
                if not any(kind == "rising_edge" for _, kind in kinds):
                    bad.append(f"{port} has no clock-to-output arc")
            elif port in held:
                if kinds:
                    bad.append(f"{port} is held but has arcs")
            else:
                if not any(kind == "setup_rising" for _, kind in kinds):
                    bad.append(f"{port} has no setup arc")
                if port not in no_hold and not any(kind == "hold_rising" for _, kind in kinds):
                    bad.append(f"{port} has no hold arc")
            for arc in pin["arcs"]:
                for group, value in arc["values"].items():
                    period = periods.get(arc["related"], 0.0)
                    if arc["type"] == "rising_edge" and group == "cell_rise" and not 0 < value < period:
                        bad.append(f"{port} clock to output {value} ns")
                    if arc["type"] in ("setup_rising", "hold_rising") and not abs(value) < period:
                        bad.append(f"{port} {arc['type']} {value} ns")
        check(not bad, f"{name}: arcs of every data port " + "; ".join(bad[:5]))

    # Delays must grow from the fast to the slow corner. A view written with
    # several corners loaded breaks this order.
    order = [c for c in ("ff_n40C_1v95", "tt_025C_1v80", "ss_100C_1v60") if c in models]
    def first(pins, port, kind):
        for arc in pins[port]["arcs"]:
            if arc["type"] == kind:
                return arc["values"].get("cell_rise")
    unordered = []
    for port in sorted(set(ports)):
        for kind in ("rising_edge", "max_clock_tree_path", "min_clock_tree_path"):
            values = [first(models[c], port, kind) if port in models[c] else None for c in order]
            if all(v is None for v in values):
                continue
            if None in values or any(a >= b for a, b in zip(values, values[1:])):
                unordered.append(f"{port} {kind} {values}")
    check(len(order) == 3 and not unordered,
          f"delays grow from ff to tt to ss on every output and clock " + "; ".join(unordered[:5]))

    # NETLISTS
    cell_models = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd")
    sram_model = os.path.join(os.environ["PDK_ROOT"],
                              "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v")
    powered_cells, powered_bits, powered_kinds = yosys_stat(view("_pg.v"), [
        f"read_verilog -lib {cell_models}/verilog/sky130_fd_sc_hd__blackbox_pp.v",
        f"read_verilog -lib -DUSE_POWER_PINS {sram_model}"], os.path.join(logs, "yosys_pg.log"))
    check(powered_cells == instances, f"powered netlist: {powered_cells} cells, database {instances}")
    check(powered_bits == len(ports), f"powered netlist: {powered_bits} port bits, design {len(ports)}")
    any_lib = next(iter(corners.values()))
    cells, bits, kinds = yosys_stat(view(".v"), [
        f"read_liberty -lib {any_lib}", f"read_liberty -lib {args.sram_lib}"],
        os.path.join(logs, "yosys.log"))
    physical = sum(n for kind, n in powered_kinds.items() if PHYSICAL.search(kind))
    check(cells == powered_cells - physical,
          f"netlist: {cells} cells, powered {powered_cells} less {physical} fill, tap, decap and diode")
    check(not any(PHYSICAL.search(kind) for kind in kinds), "netlist has no physical-only cell")
    check(bits == len(signal_ports), f"netlist: {bits} port bits, design {len(signal_ports)} signal ports")

    # PARASITICS
    loaded = set()
    for line in open(nets_file):
        name, terminals = line.rsplit(None, 1)
        if int(terminals) > 1:
            loaded.add(plain(name))
    for corner in corners:
        design, nets = spef_nets(view(f"_{corner}.spef"))
        check(design == "ddc_rx", f"{corner} SPEF design {design}")
        missing = loaded - nets
        check(not missing, f"{corner} SPEF has {len(nets)} nets; all {len(loaded)} nets with two or more "
              f"terminals present, missing {sorted(missing)[:5]}")

    # CONSTRAINTS AND PARASITICS TOGETHER
    # Every mode's SDC is read with every corner's SPEF, with names that
    # match nothing as errors. The slacks are printed, not judged.
    for mode in args.mode:
        for corner, cell_lib in corners.items():
            text = openroad("timing_readback.tcl", os.path.join(logs, f"timing_{mode}_{corner}.log"), {
                "PROJECT": PROJECT, "CELL_LIB": cell_lib, "SRAM_LIB": args.sram_lib, "ODB": args.odb,
                "SDC": view(f"_{mode}.sdc"), "SPEF": view(f"_{corner}.spef")})
            partial = re.search(r"Found (\d+) partially unannotated drivers", text)
            check(partial is not None and partial.group(1) == "0",
                  f"{mode} {corner}: SDC read, SPEF annotates every driver it names")
            slacks = dict(re.findall(r"worst slack (max|min) (\S+)", text))
            print(f"      {mode} {corner}: worst setup slack {slacks.get('max')} ns, hold {slacks.get('min')} ns")

    print(f"handoff check: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
