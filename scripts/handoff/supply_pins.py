#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lib")
parser.add_argument("--power", required=True)
parser.add_argument("--ground", required=True)
parser.add_argument("--voltage", required=True, type=float)
args = parser.parse_args()
text = open(args.lib).read()

# LIBRARY VOLTAGES
# The voltage must already be the library's nominal one, which
# write_timing_model takes from the loaded cell library.
nominal = re.search(r"^([ \t]*)nom_voltage\s*:\s*([-\d.]+);\n", text, re.M)
if not nominal or abs(float(nominal.group(2)) - args.voltage) > 1e-6:
    sys.exit(f"{args.lib}: nom_voltage {nominal and nominal.group(2)}, expected {args.voltage:.2f}")
indent = nominal.group(1)
voltages = f'{indent}voltage_map("{args.power}", {args.voltage:.2f});\n' \
           f'{indent}voltage_map("{args.ground}", 0.00);\n'
text = text[:nominal.end()] + voltages + text[nominal.end():]

# SUPPLY PINS
# write_timing_model writes each supply as an input pin with no arc. Any
# other form of these groups stops the script rather than being rewritten.
for name, kind in ((args.power, "primary_power"), (args.ground, "primary_ground")):
    group = re.compile(r'^([ \t]*)pin\("%s"\) \{\n\s*direction : input;\n\s*capacitance : [\d.]+;\n\s*\}\n'
                       % re.escape(name), re.M)
    found = group.findall(text)
    if len(found) != 1:
        sys.exit(f"{args.lib}: {len(found)} plain input groups for supply {name}, expected 1")
    text = group.sub(lambda match: f'{match.group(1)}pg_pin("{name}") {{\n'
                                   f'{match.group(1)}  pg_type : {kind};\n'
                                   f'{match.group(1)}  voltage_name : "{name}";\n'
                                   f'{match.group(1)}}}\n', text)
    arcs = [pins for pins in re.findall(r'related_pin : "([^"]*)"', text) if name in pins.split()]
    if arcs or text.count(f'"{name}"') != 3:
        sys.exit(f"{args.lib}: supply {name} named outside its pg_pin group and voltage_map")

# RELATED SUPPLIES
lines = []
pin = False
for line in text.splitlines(keepends=True):
    lines.append(line)
    if re.match(r'\s*pin\("[^"]+"\) \{$', line):
        pin = True
    elif pin and re.match(r"\s*direction : \w+;$", line):
        indent = line[:len(line) - len(line.lstrip())]
        lines.append(f'{indent}related_power_pin : "{args.power}";\n')
        lines.append(f'{indent}related_ground_pin : "{args.ground}";\n')
        pin = False
    else:
        pin = False

with open(args.lib, "w") as out:
    out.write("".join(lines))
