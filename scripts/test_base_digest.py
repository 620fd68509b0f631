#!/usr/bin/env python3
# Fault cases of the base-layer digest

import argparse
import re
import shutil
import subprocess
import sys
from bisect import bisect_right
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
sys.path.insert(0, str(SCRIPTS))
import base_digest  # noqa: E402

PLACE = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")


def run_digest(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPTS / "base_digest.py"), *map(str, arguments)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def edit_component(text, name, edit):
    # Apply edit to the statement of one component, joined onto one line
    match = re.search(rf"^[ \t]*- {re.escape(name)} [^;]*;[ \t]*$", text, re.M)
    if not match:
        raise SystemExit(f"base digest test: component {name} not found")
    statement = " ".join(match.group(0).split())
    return text[:match.start()] + "    " + edit(statement) + text[match.end():]


def site_width(text):
    match = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \w+ DO \d+ BY \d+ STEP (\d+) \d+ ;", text, re.M)
    if not match:
        raise SystemExit("base digest test: no ROW with a STEP gives the site width")
    return int(match.group(1))


def moved(width):
    def edit(statement):
        place = PLACE.search(statement)
        if not place:
            raise SystemExit(f"base digest test: '{statement}' has no place to move")
        return (statement[:place.start()] + f"+ {place.group(1)} ( {int(place.group(2)) + width} {place.group(3)} ) "
                f"{place.group(4)}" + statement[place.end():])
    return edit


def restatused(statement):
    place = PLACE.search(statement)
    status = "PLACED" if place.group(1) == "FIXED" else "FIXED"
    return statement[:place.start()] + f"+ {status}" + statement[place.start() + len(place.group(1)) + 2:]


def removed(text, name):
    text = re.sub(rf"^[ \t]*- {re.escape(name)} [^;]*;[ \t]*\n", "", text, count=1, flags=re.M)
    count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    return re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count - 1} ;", text, count=1, flags=re.M)


def bucket_of(digest_path, name):
    digest = base_digest.read_digest(digest_path)
    firsts = [bucket["first"] for bucket in digest["buckets"]]
    return max(0, bisect_right(firsts, name) - 1)


def expect_difference(label, digest, layout, name):
    # The comparison must fail and name the bucket of the changed instance alone
    status, output = run_digest("compare", digest, layout)
    index = bucket_of(digest, name)
    named = re.findall(r"^base_digest: bucket (\d+),", output, re.M)
    if status == 0 or "base_digest: FAIL" not in output or named != [str(index)]:
        print(output)
        print(f"base digest case: {label}: expected a failure naming bucket {index} alone, got exit {status} and "
              f"buckets {', '.join(named) or 'none'}")
        return False
    print(f"base digest case: {label}: failed as expected, bucket {index} named")
    return True


def expect_refusal(label, digest, layout):
    status, output = run_digest("compare", digest, layout)
    if status == 0 or not output.rstrip().endswith("base_digest: FAIL"):
        print(output)
        print(f"base digest case: {label}: expected the comparison to refuse the layout, got exit {status}")
        return False
    print(f"base digest case: {label}: refused as expected, {output.splitlines()[-2]}")
    return True


def expect_match(label, digest, layout):
    status, output = run_digest("compare", digest, layout)
    if status != 0:
        print(output)
        print(f"base digest case: {label}: expected a match, got exit {status}")
        return False
    print(f"base digest case: {label}: matches")
    return True


def excerpt_cases(layout, digest, work):
    text = layout.read_text()
    width = site_width(text)
    results = []

    # Regenerate the committed digest
    committed = base_digest.read_digest(digest)
    fresh = work / "fresh.digest"
    status, output = run_digest("write", layout, fresh, "--label", committed["label"],
                                "--bucket-size", committed["buckets"][0]["count"])
    same = status == 0 and fresh.read_text() == digest.read_text()
    print(f"base digest case: regenerated digest: {'same as' if same else 'DIFFERS from'} {digest}")
    if not same:
        print(output)
    results.append(same)
    results.append(expect_match("unchanged excerpt", digest, layout))

    # Change one instance at a time
    spare = "spare_0_5"
    cases = [
        (f"{spare} moved by one site", spare, edit_component(text, spare, moved(width))),
        ("macro u_qp_ctx.u_ctx_send.u_macro PLACED, not FIXED", "u_qp_ctx.u_ctx_send.u_macro",
         edit_component(text, "u_qp_ctx.u_ctx_send.u_macro", restatused)),
        ("fill cell FILLER_466_447 removed", "FILLER_466_447", removed(text, "FILLER_466_447")),
    ]
    for label, name, changed in cases:
        path = work / (re.sub(r"\W+", "_", label) + "_def.txt")
        path.write_text(changed)
        results.append(expect_difference(label, digest, path, name))

    # Refuse layouts that cannot be read
    broken = {
        "no COMPONENTS section": re.sub(r"^COMPONENTS \d+ ;\n", "", text, flags=re.M),
        "unreadable component line": edit_component(text, spare, lambda statement: statement.replace(" ( ", " ( x", 1)),
    }
    for label, changed in broken.items():
        path = work / (re.sub(r"\W+", "_", label) + "_def.txt")
        path.write_text(changed)
        results.append(expect_refusal(label, digest, path))
    return results


def layout_cases(layout, instance, work):
    # Take a fresh digest of the layout, then move one instance
    digest = work / "layout.digest"
    status, output = run_digest("write", layout, digest, "--label", f"{layout} as given")
    print(output.rstrip())
    if status != 0:
        return [False]
    text = layout.read_text()
    listing = base_digest.read_def(layout)[2]
    name = instance or listing[len(listing) // 2].split()[0]
    moved_layout = work / "moved_def.txt"
    moved_layout.write_text(edit_component(text, name, moved(site_width(text))))
    print(f"base digest case: {name} moved by one site in {moved_layout}")
    return [expect_match("unchanged layout", digest, layout),
            expect_difference(f"{name} moved by one site", digest, moved_layout, name)]


def main():
    parser = argparse.ArgumentParser(description="Show that the digest comparison fails on a moved, re-statused or "
                                                 "removed instance and refuses an unreadable layout.")
    parser.add_argument("--excerpt", default="tests/cases/base_digest_def.txt", help="short DEF for the cases")
    parser.add_argument("--digest", default="tests/cases/base_digest.digest", help="committed digest of the excerpt")
    parser.add_argument("--layout", help="full DEF to move one instance of, in place of the excerpt's cases")
    parser.add_argument("--instance", help="instance to move in --layout, the middle one by name if not given")
    parser.add_argument("--work", default="build/checks/base_digest_cases", help="folder for the changed layouts")
    args = parser.parse_args()
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    if args.layout:
        print(f"base digest cases on {args.layout}", flush=True)
        results = layout_cases(Path(args.layout), args.instance, work)
    else:
        print(f"base digest cases on {args.excerpt} and {args.digest}", flush=True)
        results = excerpt_cases(Path(args.excerpt), Path(args.digest), work)
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
