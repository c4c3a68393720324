#!/usr/bin/env python3
import os
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_sram_macros")
GATE_AREA = "0.06"


def lef_copy(text):
    # The kit LEF states no antenna data, so nets into the macro escape the
    # antenna rule. A gate area on every input lets the flow repair them.
    count = 0
    out = []
    pin = None
    for line in text.splitlines(keepends=True):
        start = re.match(r"\s*PIN\s+(\S+)", line)
        if start:
            pin = start.group(1)
        out.append(line)
        if pin and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            out.append(f"{indent}ANTENNAGATEAREA {GATE_AREA} ;\n")
            count += 1
            pin = None
    return "".join(out), count


def lib_copy(text):
    # The 0.04 ns pin limit lies below any slew the kit cells can drive, so
    # repair_design stops on it. The SDC sets the real limit instead.
    return re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)


def main():
    target = sys.argv[1]
    os.makedirs(target, exist_ok=True)

    with open(os.path.join(KIT, "lef", MACRO + ".lef")) as f:
        lef, pins = lef_copy(f.read())
    if pins == 0:
        sys.exit(f"{MACRO}.lef: no input pins found")
    with open(os.path.join(target, MACRO + ".lef"), "w") as f:
        f.write(lef)

    name = MACRO + "_TT_1p8V_25C.lib"
    with open(os.path.join(KIT, "lib", name)) as f:
        lib, limits = lib_copy(f.read())
    if limits == 0:
        sys.exit(f"{name}: no 0.04 ns max_transition found")
    with open(os.path.join(target, name), "w") as f:
        f.write(lib)

    print(f"{target}: {pins} input pins with ANTENNAGATEAREA {GATE_AREA}, {limits} max_transition lines dropped")


if __name__ == "__main__":
    main()
