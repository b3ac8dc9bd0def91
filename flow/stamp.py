import argparse
import hashlib
import os
import sys


def digest(paths, values):
    total = hashlib.sha256()
    for value in values:
        total.update(b"value\0" + value.encode() + b"\0")
    for path in paths:
        total.update(b"file\0" + path.encode() + b"\0")
        if not os.path.exists(path):
            total.update(b"missing\0")
            continue
        with open(path, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["fresh", "save"])
    parser.add_argument("stamp")
    parser.add_argument("--value", action="append", default=[])
    parser.add_argument("--output", action="append", default=[])
    parser.add_argument("inputs", nargs="*")
    args = parser.parse_intermixed_args()

    current = digest(sorted(set(args.inputs)), args.value)
    if args.action == "save":
        os.makedirs(os.path.dirname(args.stamp), exist_ok=True)
        with open(args.stamp, "w") as out:
            out.write(current + "\n")
        return 0
    if not os.path.exists(args.stamp) or any(not os.path.exists(path) for path in args.output):
        return 1
    with open(args.stamp) as saved:
        return 0 if saved.read().strip() == current else 1


sys.exit(main())
