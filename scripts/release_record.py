#!/usr/bin/env python3
"""Size and SHA-256 of each hand-off view, as a table for a run record."""
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    paths = sys.argv[1:]
    if not paths:
        sys.exit("usage: release_record.py VIEW...")

    # An empty or missing view stops the record, so no release lists one.
    missing = [path for path in paths if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if missing:
        sys.exit("missing or empty: " + ", ".join(missing))

    print(".. list-table:: Views")
    print("   :header-rows: 1")
    print()
    print("   * - File")
    print("     - Bytes")
    print("     - SHA-256")
    for path in paths:
        print(f"   * - ``{os.path.basename(path)}``")
        print(f"     - {os.path.getsize(path):,}")
        print(f"     - ``{digest(path)}``")
    print()
    print(f"{len(paths)} views, {sum(os.path.getsize(path) for path in paths):,} bytes")


if __name__ == "__main__":
    main()
