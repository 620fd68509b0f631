#!/usr/bin/env python3
"""Hold one patched copy of the sources to another, file for file.

Every file under either folder must exist under the other with the same
bytes. With --designs, the two design descriptions must be equal once each
one's source paths are taken relative to its own copy. Any difference, a
missing folder or an unreadable file fails.
"""

import argparse
import hashlib
import json
import os
import sys


def digests(root):
    found = {}
    for folder, _, names in os.walk(root):
        for name in names:
            path = os.path.join(folder, name)
            with open(path, "rb") as handle:
                found[os.path.relpath(path, root)] = hashlib.sha256(handle.read()).hexdigest()
    return found


def relative_design(path, root):
    """The design description with every source path relative to root."""
    with open(path) as handle:
        design = json.load(handle)
    prefix = os.path.normpath(root) + os.sep

    def strip(value):
        normal = os.path.normpath(value)
        if not normal.startswith(prefix):
            raise ValueError(f"{path}: {value} lies outside {root}")
        return normal[len(prefix):]

    design["files"] = [strip(value) for value in design["files"]]
    design["bench"]["files"] = [strip(value) for value in design["bench"]["files"]]
    if design.get("model"):
        design["model"] = strip(design["model"])
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", help="folder of the reference copy")
    parser.add_argument("copy", help="folder of the copy to hold to it")
    parser.add_argument("--designs", nargs=2, metavar=("REFERENCE", "COPY"),
                        help="design descriptions that point into the two folders")
    args = parser.parse_args()

    for root in (args.reference, args.copy):
        if not os.path.isdir(root):
            print(f"missing: folder {root}")
            print("source copy: FAIL")
            return 1
    reference = digests(args.reference)
    copy = digests(args.copy)
    if not reference:
        print(f"missing: {args.reference} holds no file")
        print("source copy: FAIL")
        return 1

    faults = 0
    for name in sorted(set(reference) | set(copy)):
        if name not in copy:
            print(f"missing: {name} is not in {args.copy}")
            faults += 1
        elif name not in reference:
            print(f"extra: {name} is not in {args.reference}")
            faults += 1
        elif reference[name] != copy[name]:
            print(f"differs: {name}")
            faults += 1

    if args.designs:
        try:
            first = relative_design(args.designs[0], args.reference)
            second = relative_design(args.designs[1], args.copy)
        except (OSError, ValueError, KeyError) as error:
            print(f"design: {error}")
            faults += 1
        else:
            if first != second:
                keys = sorted(k for k in set(first) | set(second) if first.get(k) != second.get(k))
                print(f"differs: design description, in {', '.join(keys)}")
                faults += 1
            else:
                print(f"design: {args.designs[1]} equals {args.designs[0]} with the copy's folder")

    print(f"source copy: {len(copy)} files in {args.copy} against {len(reference)} in {args.reference}, "
          f"{faults} differences")
    print(f"source copy: {'PASS' if faults == 0 else 'FAIL'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
