#!/usr/bin/env python3
"""Copy a block timing model with two arcs moved by 20 ps, for the model check's self-test."""
import re
import sys

SHIFT_PS = 20.0

# pin, timing type, sign of the change
EDITS = [
    ("req_in_tdata[0]", "setup_rising", +1),
    ("vrd_valid", "rising_edge", -1),
]


def timing_groups(lines, pin):
    """Line ranges of the timing() groups inside the pin's group."""
    start = next((i for i, line in enumerate(lines) if line.strip() == f'pin("{pin}") {{'), None)
    if start is None:
        sys.exit(f"no pin {pin} in the model")
    depth = 0
    group = None
    for i in range(start, len(lines)):
        depth += lines[i].count("{") - lines[i].count("}")
        if lines[i].strip().startswith("timing()"):
            group = (i, depth)
        elif group and depth < group[1]:
            yield group[0], i
            group = None
        if depth == 0:
            return


def shifted(line, change):
    values = re.search(r'values\("([^"]*)"\)', line)
    numbers = [float(value) + change for value in values.group(1).split(",")]
    text = ",".join(f"{number:.5f}" for number in numbers)
    return line[:values.start(1)] + text + line[values.end(1):]


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        lines = handle.read().split("\n")
    for pin, kind, sign in EDITS:
        edited = 0
        for first, last in timing_groups(lines, pin):
            if not any(f"timing_type : {kind};" in line for line in lines[first:last]):
                continue
            for i in range(first, last):
                if "values(" in lines[i] and not any("transition" in line for line in lines[i - 2:i]):
                    lines[i] = shifted(lines[i], sign * SHIFT_PS)
                    edited += 1
        if edited == 0:
            sys.exit(f"no {kind} arc on {pin} in the model")
        print(f"{pin} {kind}: {edited} tables moved by {sign * SHIFT_PS:+.0f} ps")
    with open(target, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
