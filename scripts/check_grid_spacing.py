"""Spacing of M8 and M9 at short edges, over the whole die.

The kit's spacing rules for these layers depend on the lengths of the two
facing edges. The deck's own checks miss some gaps where one edge is short,
and sign-off runs the deck on some windows of the die only, so every pair of
facing edges closer than 80 nm is measured here against each rule.
"""
import argparse
import sys

import klayout.db as pya

# GDS layers of the platform's layer map
LAYERS = {"M8": (80, 0), "M9": (90, 0)}

# rule, required spacing (nm), and whether a pair of edge lengths (nm) falls
# under it; the kit's rules M8.S.1 to M8.S.5, the same for M9
RULES = [
    ("S.1", 40, lambda short, long: short >= 80),
    ("S.2", 43, lambda short, long: short < 80 <= long),
    ("S.3", 46, lambda short, long: long < 80),
    ("S.4", 60, lambda short, long: 60 <= short < 80 or 60 <= long < 80),
    ("S.5", 80, lambda short, long: 80 <= short < 120 or 80 <= long < 120),
]
REACH = max(space for _, space, _ in RULES)


def read_layout(path, lyt, lefs):
    layout = pya.Layout()
    if path.endswith(".def"):
        tech = pya.Technology()
        tech.load(lyt)
        options = tech.load_layout_options
        options.lefdef_config.lef_files = lefs
        options.lefdef_config.read_lef_with_def = False
        layout.read(path, options)
    else:
        layout.read(path)
    return layout


def gaps(region, dbu):
    """Each pair of facing edges that breaks a rule: (rule, space, gap, box)."""
    found = []
    pairs = region.space_check(int(round(REACH / 1000 / dbu)), True, pya.Region.Projection)
    for pair in pairs.each():
        lengths = sorted(edge.length() * dbu * 1000 for edge in (pair.first, pair.second))
        gap = pair.distance() * dbu * 1000
        broken = [(name, space) for name, space, applies in RULES
                  if applies(*lengths) and gap < space - 1e-6]
        if broken:
            name, space = max(broken, key=lambda rule: rule[1])
            box = pair.bbox()
            found.append((name, space, gap, lengths, box))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", help="GDS, or DEF read with --lyt and --lef")
    parser.add_argument("top")
    parser.add_argument("--lyt")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--show", type=int, default=20, help="gaps listed for each layer")
    args = parser.parse_args()

    layout = read_layout(args.layout, args.lyt, args.lef)
    top = layout.cell(args.top)
    if top is None:
        print(f"grid spacing: FAIL, no cell {args.top} in {args.layout}")
        return 1
    dbu = layout.dbu

    total = 0
    for name, (number, datatype) in LAYERS.items():
        index = layout.find_layer(number, datatype)
        region = pya.Region(top.begin_shapes_rec(index)) if index is not None else pya.Region()
        if region.is_empty():
            print(f"grid spacing: FAIL, no {name} shapes in {args.layout}")
            return 1
        region.merge()
        edges = region.edges().count()
        found = gaps(region, dbu)
        print(f"{name}: {region.count()} polygons, {edges} edges, gaps under the rules: {len(found)}")
        counts = {}
        for rule, space, gap, lengths, box in found:
            counts[rule] = counts.get(rule, 0) + 1
        for rule in sorted(counts):
            print(f"  {name}.{rule}: {counts[rule]}")
        for rule, space, gap, lengths, box in found[:args.show]:
            print(f"  {name}.{rule} gap {gap:.1f} nm < {space} nm, edges {lengths[0]:.1f} and {lengths[1]:.1f} nm,"
                  f" at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
        total += len(found)

    if total:
        print(f"grid spacing: FAIL, gaps under the M8 and M9 spacing rules: {total}")
        return 1
    print("grid spacing: PASS, no gap under the M8 and M9 spacing rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
