#!/usr/bin/env python3
# a copy of a DEF with a wider die, egr0_tvalid moved by 10 um and ring_out_valid gone
import re
import sys

source, target = sys.argv[1:3]
with open(source) as stream:
    text = stream.read()
text, count = re.subn(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;",
                      lambda match: f"DIEAREA ( 0 0 ) ( {int(match.group(1)) + 480} {match.group(2)} ) ;", text, flags=re.M)
assert count == 1, "no DIEAREA"
pins = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
entries = pins.group(2).split(";")
kept = []
for entry in entries:
    if re.match(r"\s*- ring_out_valid\s", entry):
        continue
    if re.match(r"\s*- egr0_tvalid\s", entry):
        entry, moved = re.subn(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                               lambda match: f"{match.group(1)} ( {match.group(2)} {int(match.group(3)) + 10000} )", entry)
        assert moved == 1, "egr0_tvalid has no place"
    kept.append(entry)
body = ";".join(kept)
text = text[:pins.start()] + f"PINS {int(pins.group(1)) - 1} ;" + body + text[pins.end(2):]
with open(target, "w") as stream:
    stream.write(text)
