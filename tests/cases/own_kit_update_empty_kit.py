#!/usr/bin/env python3
"""A platform folder in which the kit update finds no cell to ban and no layer to scale."""
# fails: banned_cells
# fails: layer_rc
# fails: rcx_rules

import sys
from pathlib import Path

GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
CORNERS = ("SS", "TT", "FF")

# Only cells that the update keeps: two-group AO and OA cells, and xp33 outside SLVT
CELLS = {
    "AO21x1": (("A1", "A2", "B"), "((A1 * A2) + B)"),
    "OA21x2": (("A1", "A2", "B"), "((A1 + A2) * B)"),
    "INVx1": (("A",), "(!A)"),
}


def cell(name, inputs, function):
    pins = "".join(f'    pin ({pin}) {{ direction : input ; capacitance : 0.5 ; }}\n' for pin in inputs)
    return (f"  cell ({name}) {{\n    area : 0.1 ;\n{pins}"
            f'    pin (Y) {{ direction : output ; function : "{function}" ; }}\n  }}\n')


def liberty(flavour, suffix):
    cells = [cell(f"{base}_ASAP7_75t_{suffix}", inputs, function) for base, (inputs, function) in CELLS.items()]
    if flavour != "SLVT":
        cells.append(cell(f"INVxp33_ASAP7_75t_{suffix}", ("A",), "(!A)"))
    return "library (case) {\n" + "".join(cells) + "}\n"


def main():
    out = Path(sys.argv[1])
    nldm = out / "lib" / "NLDM"
    nldm.mkdir(parents=True, exist_ok=True)
    for group in GROUPS:
        for flavour, suffix in FLAVOURS.items():
            for corner in CORNERS:
                path = nldm / f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_000000.lib"
                path.write_text(liberty(flavour, suffix))

    # Capacitance on the power layers only
    (out / "setRC.tcl").write_text(
        "set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.0E-01\n"
        "set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.0E-01\n"
        "set_layer_rc -via V1 -resistance 1.72E-02\n")
    (out / "rcx_patterns.rules").write_text(
        "Extraction Rules for OpenRCX\n\nLayerCount 10\n\n"
        "Metal 8 OVER\nWIDTH Table 1 entries:  0.04\n\n"
        "Metal 8 OVER 7\nDIST count 2 width 0.04\n"
        "0.04 0.0001 2.4e-05 0.0042\n0.08 5.4e-05 3.5e-05 0.0042\nEND DIST\n\n"
        "Metal 1 OVER\nWIDTH Table 1 entries:  0.018\n\n"
        "Metal 1 OVER 0\nDIST count 0 width 0.018\nEND DIST\n")
    print(f"faulted platform in {out}")


if __name__ == "__main__":
    main()
