#!/usr/bin/env python3
"""Write two small L-shaped layouts for the notch check: good.def and bad.def.

Both hold a 20 x 20 um die with a 10 x 10 um notch in its south-east corner, and four pins
whose shapes end on the notch's two edges, each with a wire into the die: two on M4 at the
west edge of the notch (x = 10 um) and two on M5 at its north edge (y = 10 um). bad.def adds
one wire of another net over the first pin's wire, 0.5 um from the notch, which the checker
must report as a short. Usage: notch_case.py OUT_DIR
"""
import pathlib
import sys

HEADER = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN notch_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 20000 ) ( 20000 20000 ) ( 20000 10000 ) ( 10000 10000 ) ( 10000 0 ) ;
GCELLGRID X 0 DO 36 STEP 570 ;
GCELLGRID Y 0 DO 36 STEP 570 ;
"""
# tracks at the kit's pitches, as the real layouts have them
TRACKS = "".join(
    f"TRACKS {axis} 12 DO {count} STEP {step} LAYER {layer} ;\n"
    for layer, step, count in (("M5", 48, 416), ("M4", 48, 416), ("M3", 36, 555), ("M2", 36, 555), ("M1", 36, 555))
    for axis in ("X", "Y"))

# name, layer, pin centre, pin half sizes, wire end
PINS = (
    ("west_a", "M4", (9958, 1020), (42, 12), (8000, "*")),
    ("west_b", "M4", (9958, 2028), (42, 12), (8000, "*")),
    ("north_a", "M5", (12012, 10042), (12, 42), ("*", 12000)),
    ("north_b", "M5", (15036, 10042), (12, 42), ("*", 12000)),
)


def layout(bad):
    pins = [f"PINS {len(PINS)} ;\n"]
    nets = [f"NETS {len(PINS) + (1 if bad else 0)} ;\n"]
    for name, layer, (x, y), (hx, hy), (ex, ey) in PINS:
        pins.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
                    f"      + PORT\n        + LAYER {layer} ( {-hx} {-hy} ) ( {hx} {hy} )\n"
                    f"        + FIXED ( {x} {y} ) N ;\n")
        nets.append(f"    - {name} ( PIN {name} ) + USE SIGNAL\n"
                    f"      + ROUTED {layer} ( {x} {y} ) ( {ex} {ey} ) ;\n")
    pins.append("END PINS\n")
    if bad:
        nets.append("    - aggressor + USE SIGNAL\n      + ROUTED M4 ( 9000 1020 ) ( 9500 * ) ;\n")
    nets.append("END NETS\n")
    return HEADER + TRACKS + "".join(pins) + "".join(nets) + "END DESIGN\n"


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    (out / "good.def").write_text("# Written by tests/cases/notch_case/notch_case.py\n" + layout(False))
    (out / "bad.def").write_text("# Written by tests/cases/notch_case/notch_case.py\n" + layout(True))


if __name__ == "__main__":
    main()
