"""Writes the grid spacing check's test layouts, one GDS per case, into a folder.

Each bad case breaks one of the kit's M8 or M9 spacing rules once; the clean
case holds every pair exactly at or above its rule.
"""
import sys

import klayout.db as pya

M8 = (80, 0)
M9 = (90, 0)
LINE = 10000

# case: expected rule, then (layer, x, y, width, height) in nm
CASES = {
    "clean": (None, [
        (M8, 0, 0, LINE, 300), (M8, 0, 340, LINE, 300),  # long edges 40 nm apart
        (M8, 2000, 720, 394, 114),  # pad 80 nm above a line
        (M8, 5000, 692, 394, 40),  # pad with a long face 52 nm above a line
        (M8, 7000, 1000, 394, 70), (M8, 7454, 1000, 394, 70),  # 70 nm faces 60 nm apart
        (M9, 0, 0, 2000, LINE),
    ]),
    "s1": ("M8.S.1", [(M8, 0, 0, LINE, 300), (M8, 0, 330, LINE, 300), (M9, 0, 0, 2000, LINE)]),
    "s2": ("M8.S.2", [(M8, 0, 0, LINE, 300), (M8, 2000, 341, 50, 50), (M9, 0, 0, 2000, LINE)]),
    "s3": ("M8.S.3", [(M8, 0, 0, 50, 50), (M8, 94, 0, 50, 50), (M9, 0, 0, 2000, LINE)]),
    "s4": ("M8.S.4", [(M8, 0, 0, 394, 70), (M8, 444, -100, LINE, 300), (M9, 0, 0, 2000, LINE)]),
    "s5": ("M8.S.5", [(M8, 0, 0, 394, 114), (M8, 434, -100, LINE, 300), (M9, 0, 0, 2000, LINE)]),
    "m9_s5": ("M9.S.5", [(M8, 0, 0, LINE, 300), (M9, 0, 0, 394, 114), (M9, 454, -100, LINE, 300)]),
    "no_m9": ("no M9 shapes", [(M8, 0, 0, LINE, 300)]),
}


def main(folder):
    for name, (_, shapes) in CASES.items():
        layout = pya.Layout()
        layout.dbu = 0.00025
        top = layout.create_cell("top")
        for (number, datatype), x, y, width, height in shapes:
            layer = layout.layer(number, datatype)
            box = pya.DBox(x / 1000, y / 1000, (x + width) / 1000, (y + height) / 1000)
            top.shapes(layer).insert(box)
        layout.write(f"{folder}/{name}.gds")
        print(f"{name}\t{CASES[name][0] or 'PASS'}")


if __name__ == "__main__":
    main(sys.argv[1])
