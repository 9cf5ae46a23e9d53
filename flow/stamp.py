#!/usr/bin/env python3
"""Record the sha256 sums of a stage's inputs, rewriting the stamp only when they change."""

import argparse
import hashlib
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", type=Path)
    parser.add_argument("--var", action="append", default=[], metavar="NAME=VALUE", help="a make variable that the stage reads")
    parser.add_argument("files", nargs="*", type=Path)
    args = parser.parse_intermixed_args()

    lines = []
    for item in args.var:
        if "=" not in item:
            sys.exit(f"stamp: variable '{item}' is not NAME=VALUE")
        name, value = item.split("=", 1)
        lines.append(f"var {name}={' '.join(value.split())}")

    # Sorted, so that the order of a wildcard does not count as a change
    missing = [str(path) for path in args.files if not path.is_file()]
    if missing:
        sys.exit(f"stamp: missing input {' '.join(missing)}")
    for path in sorted(set(args.files)):
        lines.append(f"{digest(path)}  {path}")
    content = "\n".join(lines) + "\n"

    if args.stamp.is_file() and args.stamp.read_text() == content:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    temporary = args.stamp.with_name(args.stamp.name + ".tmp")
    temporary.write_text(content)
    temporary.replace(args.stamp)
    print(f"stamp: {args.stamp} changed")


if __name__ == "__main__":
    main()
