#!/usr/bin/env python3
import os
import pathlib
import re
import sys

CELLS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"]
ANTENNA_GATE_AREA = 0.06


def main():
    target = pathlib.Path(sys.argv[1])
    target.mkdir(parents=True, exist_ok=True)
    kit = pathlib.Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_sram_macros"
    for cell in CELLS:
        # The 0.04 ns limit on the address and mask pins stops repair_design at ss, and no driver meets
        # it. The sector SDC sets the limit that these pins are held to instead.
        liberty = (kit / "lib" / f"{cell}_TT_1p8V_25C.lib").read_text()
        liberty = re.sub(r"\n\s*max_transition\s*:\s*0\.04\s*;", "", liberty)
        (target / f"{cell}.lib").write_text(liberty)

        # The kit's LEF has no antenna values, so each input gets a gate area for antenna repair.
        lines = []
        for line in (kit / "lef" / f"{cell}.lef").read_text().splitlines():
            lines.append(line)
            if re.match(r"\s*DIRECTION INPUT ;", line):
                lines.append(f"      ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;")
        (target / f"{cell}.lef").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
