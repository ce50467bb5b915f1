#!/usr/bin/env python3
import argparse
import re
import sys


def read_def(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        sys.exit(f"check_frame: {error}")
    text = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))

    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not die:
        sys.exit(f"check_frame: {path} has no DIEAREA")
    die = tuple(int(value) for value in re.findall(r"-?\d+", die.group(1)))

    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        sys.exit(f"check_frame: {path} has no ROW")
    site = re.search(r"^ROW\s+\S+\s+(\S+)", text, re.M).group(1)
    height = {"CoreSite": 3780}.get(site)
    if height is None:
        sys.exit(f"check_frame: {path} has rows of an unknown site {site}")
    x0 = min(int(row[0]) for row in rows)
    y0 = min(int(row[1]) for row in rows)
    x1 = max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows)
    y1 = max(int(row[1]) + height for row in rows)

    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"check_frame: {path} has no PINS section")
    pins = {}
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            sys.exit(f"check_frame: unparsed pin entry in {path}: {' '.join(words)[:80]}")
        text_words = []
        skip = False
        for word in words[2:]:
            if skip:
                skip = False
                continue
            if word == "NET":
                text_words.pop()
                skip = True
                continue
            text_words.append(word)
        pins[words[1]] = " ".join(text_words)
    if len(pins) != int(section.group(1)):
        sys.exit(f"check_frame: {path} declares {section.group(1)} pins and holds {len(pins)}")
    return {"die": die, "core": (x0, y0, x1, y1), "rows": len(rows), "pins": pins}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    args = parser.parse_args()
    start = read_def(args.start)
    final = read_def(args.final)
    failures = 0

    def result(passed, check, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {check}: {detail}")
        failures += not passed

    result(start["die"] == final["die"], "frame die", f"{final['die']} against {start['die']}")
    result(start["core"] == final["core"], "frame core", f"{final['core']} against {start['core']}")
    missing = sorted(set(start["pins"]) - set(final["pins"]))
    added = sorted(set(final["pins"]) - set(start["pins"]))
    result(not missing and not added, "frame ports",
           f"{len(final['pins'])} pins, {len(missing)} missing {missing[:4]}, {len(added)} added {added[:4]}")
    changed = sorted(name for name in set(start["pins"]) & set(final["pins"]) if start["pins"][name] != final["pins"][name])
    detail = f"{len(changed)} of {len(start['pins'])} pins differ in direction, use, layer, shape, place or orientation"
    if changed:
        detail += f": {', '.join(changed[:4])}"
    result(not changed, "frame pins", detail)
    print(f"INFO frame rows: {final['rows']} in the final layout, {start['rows']} in the start")
    if failures:
        sys.exit(f"check_frame: {failures} check(s) failed")
    print("check_frame: every check passed")


if __name__ == "__main__":
    main()
