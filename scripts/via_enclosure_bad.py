#!/usr/bin/env python3
# ============================================================================
# via_enclosure_bad.py : planted V7 cuts for the via enclosure deck
# ============================================================================

import argparse

import klayout.db as db

M7 = (70, 0)
V7 = (75, 0)
M8 = (80, 0)

# Cases in nm: the M7 box and the cut, each under an M8 patch, one case
# every micron. The deck must flag exactly the three marked faulty.
CASES = [
    ((0, 0, 32, 54), (0, 11, 32, 43), False),
    ((0, 0, 32, 32), (0, 0, 32, 32), True),
    ((0, 0, 32, 52), (0, 10, 32, 42), True),
    ((0, 0, 54, 32), (11, 0, 43, 32), False),
    ((0, 0, 43, 48), (11, 11, 43, 43), True),
]


def main():
    parser = argparse.ArgumentParser(description="Write the planted V7 layout and its expected markers")
    parser.add_argument("gds")
    parser.add_argument("expected")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("via_enclosure_bad")
    m7, v7, m8 = (layout.layer(*pair) for pair in (M7, V7, M8))
    expected = []
    for index, (metal, cut, faulty) in enumerate(CASES):
        shift = db.Trans(index * 1000, 0)
        top.shapes(m7).insert(db.Box(*metal).transformed(shift))
        top.shapes(v7).insert(db.Box(*cut).transformed(shift))
        top.shapes(m8).insert(db.Box(-200, -20, 250, 80).transformed(shift))
        if faulty:
            box = db.Box(*cut).transformed(shift)
            expected.append(f"V7.M7.EN.1 {box.left / 1000:.3f} {box.bottom / 1000:.3f}")
    layout.write(args.gds)
    with open(args.expected, "w") as out:
        out.write("".join(f"{line}\n" for line in sorted(expected)))


if __name__ == "__main__":
    main()
