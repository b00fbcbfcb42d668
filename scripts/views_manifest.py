#!/usr/bin/env python3
"""Size and SHA-256 of every hand-off view, written to a manifest and printed."""

import argparse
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
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("root", help="folder that the listed paths are given relative to")
    parser.add_argument("manifest")
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    rows = []
    missing = []
    for path in args.views:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            missing.append(path)
            continue
        rows.append((os.path.relpath(path, args.root), os.path.getsize(path), digest(path)))
    if missing:
        for path in missing:
            print(f"FAIL  view {path} is missing or empty")
        return 1

    width = max(len(name) for name, _, _ in rows)
    lines = ["# Hand-off views, written by scripts/views_manifest.py (make views)",
             f"# {'view':<{width}}  {'bytes':>12}  sha256"]
    for name, size, sha in sorted(rows):
        lines.append(f"{name:<{width + 2}}  {size:>12}  {sha}")
    with open(args.manifest, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
