#!/usr/bin/env python3
import argparse
import os
import sys
import time
from pathlib import Path

import klayout.db as db

FORBIDDEN = ("TopMetal2", "TopVia2")


def fail(reason):
    print(f"FAIL TopMetal2: {reason}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="eunice_arq")
    args = parser.parse_args()

    start = time.monotonic()
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set, so the kit's layer map cannot be read")
    layer_map = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "sg13g2.map"
    gds = Path(args.gds)
    for path in (layer_map, gds):
        if not path.is_file():
            fail(f"{path} does not exist")

    # every GDS layer number that the kit gives these layers, whatever the purpose
    numbers = {}
    for line in layer_map.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 4 and fields[0] in FORBIDDEN:
            numbers.setdefault(int(fields[2]), fields[0])
    missing = set(FORBIDDEN) - set(numbers.values())
    if missing:
        fail(f"{layer_map} gives no layer number for {', '.join(sorted(missing))}")

    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(args.top)
    if top is None:
        fail(f"{gds} has no cell {args.top}")

    # shapes anywhere below the top cell, SRAM and standard-cell layouts included
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        count = 0
        first = None
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            if first is None:
                box = shapes.shape().bbox().transformed(shapes.trans())
                first = f"{layout.cell(shapes.cell_index()).name} at ({box.left * layout.dbu:.2f} {box.bottom * layout.dbu:.2f})"
            count += 1
            shapes.next()
        if count:
            found.append(f"{count} shapes on {numbers[info.layer]} {info.layer}/{info.datatype}, first in {first}")

    layers = ", ".join(f"{name} {number}" for number, name in sorted(numbers.items()))
    seconds = time.monotonic() - start
    if found:
        fail(f"{gds}: {'; '.join(found)}")
    print(f"PASS TopMetal2: no shape on {layers} (any datatype) under {args.top} in {gds} ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
