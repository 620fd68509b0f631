#!/usr/bin/env python3
# Base-layer digest of a layout

import argparse
import hashlib
import re
import sys
from bisect import bisect_right
from collections import Counter
from pathlib import Path

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
# Component options that leave no mark on the base layers
OTHER_OPTIONS = {"SOURCE", "WEIGHT", "EEQMASTER", "MASKSHIFT", "HALO", "ROUTEHALO", "REGION", "PROPERTY"}
INTEGER = re.compile(r"^-?\d+$")
SHA256 = re.compile(r"^[0-9a-f]{64}$")


class DefError(Exception):
    pass


def fail(message):
    print(f"base_digest: {message}")
    print("base_digest: FAIL")
    sys.exit(1)


def parse_component(tokens, line_number):
    # Turn one statement into "name master orientation x y status"
    if len(tokens) < 3 or tokens[0] != "-":
        raise DefError(f"line {line_number}: cannot read the component '{' '.join(tokens)[:100]}'")
    name, master = tokens[1], tokens[2]
    status, x, y, orientation = "UNPLACED", "-", "-", "-"
    placed = False
    index = 3
    while index < len(tokens):
        keyword = tokens[index + 1] if index + 1 < len(tokens) else None
        if tokens[index] != "+" or keyword is None:
            raise DefError(f"line {line_number}: cannot read the options of {name}: '{' '.join(tokens[index:])[:80]}'")
        if keyword in PLACEMENTS or keyword == "UNPLACED":
            if placed:
                raise DefError(f"line {line_number}: {name} has two placements")
            placed = True
        if keyword in PLACEMENTS:
            place = tokens[index + 2:index + 7]
            if len(place) != 5 or place[0] != "(" or place[3] != ")" or not INTEGER.match(place[1]) \
                    or not INTEGER.match(place[2]) or place[4] not in ORIENTATIONS:
                raise DefError(f"line {line_number}: cannot read the place of {name}: '{' '.join(place)}'")
            status, x, y, orientation = keyword, place[1], place[2], place[4]
            index += 7
        elif keyword == "UNPLACED":
            index += 2
        elif keyword in OTHER_OPTIONS:
            index += 2
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise DefError(f"line {line_number}: {name} has the unknown option + {keyword}")
    return name, f"{name} {master} {orientation} {x} {y} {status}"


def read_def(path):
    # Read the design name, units and every component of a DEF
    design = units = declared = None
    components = {}
    statement = []
    statement_line = 0
    in_components = False
    ended = False
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise DefError(f"cannot open it: {error.strerror}")
    with handle:
        for line_number, line in enumerate(handle, start=1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            tokens = text.split()

            # Header statements before the components
            if not in_components:
                if tokens[0] == "DESIGN" and len(tokens) >= 2:
                    design = tokens[1]
                elif tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(tokens) >= 4:
                    units = tokens[3]
                elif tokens[0] == "COMPONENTS":
                    if len(tokens) != 3 or not tokens[1].isdigit() or tokens[2] != ";":
                        raise DefError(f"line {line_number}: cannot read '{text}'")
                    declared = int(tokens[1])
                    in_components = True
                continue

            # Component statements, each up to its semicolon
            if tokens[:2] == ["END", "COMPONENTS"] and not statement:
                ended = True
                break
            if not statement:
                statement_line = line_number
            statement.extend(tokens)
            if statement[-1] != ";":
                if ";" in statement:
                    raise DefError(f"line {line_number}: text after a semicolon: '{text[:80]}'")
                continue
            name, entry = parse_component(statement[:-1], statement_line)
            if name in components:
                raise DefError(f"line {statement_line}: {name} is listed twice")
            components[name] = entry
            statement = []

    if declared is None:
        raise DefError("no COMPONENTS section")
    if not ended:
        raise DefError("the COMPONENTS section has no END COMPONENTS")
    if len(components) != declared:
        raise DefError(f"COMPONENTS declares {declared} components, {len(components)} were read")
    if design is None or units is None:
        raise DefError("no DESIGN or UNITS DISTANCE MICRONS statement before the components")
    return design, units, [components[name] for name in sorted(components)]


def digest_of(lines):
    return hashlib.sha256("".join(line + "\n" for line in lines).encode()).hexdigest()


def master_counts(listing):
    return Counter(line.split()[1] for line in listing)


def write_digest(args):
    try:
        design, units, listing = read_def(args.layout)
    except DefError as error:
        fail(f"{args.layout}: {error}")
    if args.bucket_size < 1:
        fail("--bucket-size must be at least 1")
    layout_hash = hashlib.sha256(Path(args.layout).read_bytes()).hexdigest()
    buckets = [listing[start:start + args.bucket_size] for start in range(0, len(listing), args.bucket_size)]

    lines = [
        "# Base-layer digest, generated by scripts/base_digest.py write. Do not edit.",
        f"# Layout: {args.label}",
        f"# DEF sha256: {layout_hash}",
        "# Covers every component of the layout (cells, macros, taps, fill and spares) as",
        "# 'name master orientation x y status', sorted by name. A change of any of these,",
        "# the placement status included, is a difference.",
        f"design {design}",
        f"units {units}",
        f"instances {len(listing)}",
        f"listing {digest_of(listing)}",
    ]
    lines += [f"master {master} {count}" for master, count in sorted(master_counts(listing).items())]
    lines += [f"bucket {index} {bucket[0].split()[0]} {bucket[-1].split()[0]} {len(bucket)} {digest_of(bucket)}"
              for index, bucket in enumerate(buckets)]
    Path(args.digest).write_text("\n".join(lines) + "\n")
    print(f"base_digest: wrote {args.digest}: {len(listing)} instances of {len(master_counts(listing))} masters "
          f"in {len(buckets)} buckets, from {args.layout}")
    return 0


def read_digest(path):
    # Read a digest back, refusing any line it does not know
    digest = {"label": None, "masters": {}, "buckets": []}
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise DefError(f"cannot open it: {error.strerror}")
    for line_number, line in enumerate(text.splitlines(), start=1):
        fields = line.split()
        if line.startswith("# Layout: "):
            digest["label"] = line[len("# Layout: "):]
        if not fields or line.startswith("#"):
            continue
        key = fields[0]
        if key in ("design", "units", "listing") and len(fields) == 2 and key not in digest:
            digest[key] = fields[1]
        elif key == "instances" and len(fields) == 2 and fields[1].isdigit() and key not in digest:
            digest[key] = int(fields[1])
        elif key == "master" and len(fields) == 3 and fields[2].isdigit() and fields[1] not in digest["masters"]:
            digest["masters"][fields[1]] = int(fields[2])
        elif key == "bucket" and len(fields) == 6 and fields[1] == str(len(digest["buckets"])) \
                and fields[4].isdigit() and SHA256.match(fields[5]):
            digest["buckets"].append({"first": fields[2], "last": fields[3], "count": int(fields[4]),
                                      "hash": fields[5]})
        else:
            raise DefError(f"line {line_number}: cannot read '{line[:80]}'")
    for key in ("design", "units", "instances", "listing"):
        if key not in digest:
            raise DefError(f"no '{key}' line")
    buckets = digest["buckets"]
    if not buckets or sum(bucket["count"] for bucket in buckets) != digest["instances"]:
        raise DefError("the buckets do not add up to the instance count")
    if any(buckets[index]["first"] <= buckets[index - 1]["last"] for index in range(1, len(buckets))):
        raise DefError("the buckets are not in name order")
    return digest


def compare_digest(args):
    try:
        digest = read_digest(args.digest)
    except DefError as error:
        fail(f"{args.digest}: {error}")
    try:
        design, units, listing = read_def(args.layout)
    except DefError as error:
        fail(f"{args.layout}: {error}")
    buckets = digest["buckets"]
    print(f"base_digest: {args.digest} ({digest['label']}): {digest['instances']} instances in {len(buckets)} buckets")
    print(f"base_digest: {args.layout}: {len(listing)} instances")
    differences = 0

    # Compare the design name and units
    for key, value in (("design", design), ("units", units)):
        if value != digest[key]:
            print(f"base_digest: {key} is {value} in the layout, {digest[key]} in the digest")
            differences += 1

    # Sort the layout's instances into the digest's name ranges
    # Bucket i holds every name from its first up to the next bucket's first,
    # so an added or removed instance changes its own bucket alone.
    firsts = [bucket["first"] for bucket in buckets]
    members = [[] for _ in buckets]
    for line in listing:
        members[max(0, bisect_right(firsts, line.split()[0]) - 1)].append(line)

    # Compare each bucket
    listing_lines = []
    for index, (bucket, lines) in enumerate(zip(buckets, members)):
        if len(lines) == bucket["count"] and digest_of(lines) == bucket["hash"]:
            continue
        differences += 1
        print(f"base_digest: bucket {index}, {bucket['first']} to {bucket['last']}: differs, "
              f"{bucket['count']} instances in the digest, {len(lines)} in the layout")
        names = [line.split()[0] for line in lines]
        if bucket["first"] not in names:
            print(f"    missing: {bucket['first']}, the first name of the bucket")
        if bucket["last"] not in names:
            print(f"    missing: {bucket['last']}, the last name of the bucket")
        added = [name for name in names if name < bucket["first"] or name > bucket["last"]]
        for name in added[:args.show]:
            print(f"    new: {name}, outside the bucket's names")
        if len(lines) == bucket["count"] and not added and bucket["first"] in names and bucket["last"] in names:
            print("    an instance in this range was moved, flipped, resized, renamed or changed its status")
        print(f"    layout instances in this range, first {min(args.show, len(lines))} of {len(lines)}:")
        for line in lines[:args.show]:
            print(f"      {line}")
        listing_lines += [f"bucket {index}"] + lines

    # Compare the master counts and the whole listing
    counts = master_counts(listing)
    changed = sorted(set(counts) | set(digest["masters"]))
    changed = [master for master in changed if counts.get(master, 0) != digest["masters"].get(master, 0)]
    for master in changed:
        print(f"base_digest: master {master}: {digest['masters'].get(master, 0)} in the digest, "
              f"{counts.get(master, 0)} in the layout")
    differences += len(changed)
    if len(listing) != digest["instances"] or digest_of(listing) != digest["listing"]:
        print(f"base_digest: the listing's sha256 differs ({len(listing)} instances, {digest['instances']} in the digest)")
        differences += 1

    if args.listing and listing_lines:
        Path(args.listing).write_text("\n".join(listing_lines) + "\n")
        print(f"base_digest: the layout's instances in the differing buckets are in {args.listing}")
    if differences:
        print(f"base_digest: FAIL, the layout differs from the digest in {differences} places")
        return 1
    print(f"base_digest: PASS, {len(listing)} instances and {len(buckets)} buckets match {digest['label']}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write or check a digest of every component's name, master, "
                                                 "orientation, place and status in a DEF.")
    modes = parser.add_subparsers(dest="mode", required=True)
    write = modes.add_parser("write", help="write the digest of a DEF")
    write.add_argument("layout", help="DEF to take the digest of")
    write.add_argument("digest", help="digest file to write")
    write.add_argument("--label", required=True, help="what the layout is, written into the digest")
    write.add_argument("--bucket-size", type=int, default=500, help="instances in each bucket")
    compare = modes.add_parser("compare", help="compare a DEF with a digest")
    compare.add_argument("digest", help="digest file to compare with")
    compare.add_argument("layout", help="DEF to compare")
    compare.add_argument("--show", type=int, default=5, help="instances listed for each differing bucket")
    compare.add_argument("--listing", help="file for the layout's instances in the differing buckets")
    args = parser.parse_args()
    if args.mode == "write":
        return write_digest(args)
    return compare_digest(args)


if __name__ == "__main__":
    sys.exit(main())
