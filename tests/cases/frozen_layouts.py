#!/usr/bin/env python3
"""Bad layouts for the frozen macro and power grid check"""

import os
import sys

LEF = """VERSION 5.8 ;
MACRO case_ram
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
END case_ram
MACRO case_inv
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
END case_inv
END LIBRARY
"""

MACROS = [
    "    - u_ram0 case_ram + FIXED ( 4000 4000 ) N ;",
    "    - u_ram1 case_ram + FIXED ( 4000 20000 ) FS ;",
]
CELLS = [
    "    - u_inv0 case_inv + PLACED ( 30000 4000 ) N ;",
]
STRAPS = [
    "      + ROUTED M5 288 + SHAPE STRIPE ( 2000 1000 ) ( 2000 39000 )",
    "      NEW M5 288 + SHAPE STRIPE ( 26000 1000 ) ( 26000 39000 )",
    "      NEW M4 288 + SHAPE STRIPE ( 1000 2000 ) ( 39000 2000 )",
]


def layout(macros, straps):
    components = macros + CELLS
    lines = [
        "VERSION 5.8 ;",
        "DESIGN case_level ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 40000 40000 ) ;",
        "COMPONENTS %d ;" % len(components),
        *components,
        "END COMPONENTS",
        "SPECIALNETS 1 ;",
        "    - VDD ( * VDD ) + USE POWER",
        *straps,
        "    ;",
        "END SPECIALNETS",
        "END DESIGN",
    ]
    return "\n".join(lines) + "\n"


def write(folder, name, text):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(text)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write(folder, "case.lef", LEF)
    start = layout(MACROS, STRAPS)
    write(folder, "start.def", start)

    # Move one macro by one site and drop one strap
    moved = [MACROS[0], MACROS[1].replace("( 4000 20000 )", "( 4054 20000 )")]
    write(folder, "moved_macro.def", layout(moved, STRAPS))
    straps = [STRAPS[0], STRAPS[2]]
    write(folder, "missing_strap.def", layout(MACROS, straps))
    write(folder, "moved_macro_missing_strap.def", layout(moved, straps))

    # Write a layout without macros and one cut short
    write(folder, "no_macros.def", layout([], STRAPS))
    write(folder, "unparsed.def", start[: start.index("END COMPONENTS")])

    # Leave the missing layout out
    missing = os.path.join(folder, "missing_file.def")
    if os.path.exists(missing):
        os.remove(missing)
    print("wrote the frozen layout cases in %s" % folder)


if __name__ == "__main__":
    main()
