#!/usr/bin/env python3
"""Content stamps for make stages."""

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", help="stamp file that the stage depends on")
    parser.add_argument("files", nargs="*", help="input files or folders")
    parser.add_argument("--text", action="append", default=[],
                        help="settings that count as an input")
    args = parser.parse_intermixed_args()

    # Hash names and contents, folders file by file in sorted order
    digest = hashlib.sha256()
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    for name in args.files:
        if os.path.isdir(name):
            paths = sorted(os.path.join(root, leaf)
                           for root, _, leaves in os.walk(name) for leaf in leaves)
        elif os.path.isfile(name):
            paths = [name]
        else:
            sys.exit(f"hash_inputs: {name} is missing")
        for path in paths:
            digest.update(b"file\0" + path.encode() + b"\0")
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
    value = digest.hexdigest() + "\n"

    # Keep the old stamp, and its date, when nothing changed
    old = None
    if os.path.exists(args.stamp):
        with open(args.stamp) as handle:
            old = handle.read()
    if old == value:
        print(f"hash_inputs: {args.stamp} unchanged")
        return
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp + ".tmp", "w") as handle:
        handle.write(value)
    os.replace(args.stamp + ".tmp", args.stamp)
    print(f"hash_inputs: {args.stamp} updated")


if __name__ == "__main__":
    main()
