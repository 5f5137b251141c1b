#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

flop = re.compile(r"(sg13g2_sdfrb\w+)\s+(\S+)\s*\((.*?)\);", re.S)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")
flops = []
driver = {}
for match in flop.finditer(text):
    pins = dict(pin.findall(match.group(3)))
    flops.append((match, pins))
    driver[pins["Q"].strip()] = pins

# the first flop past the middle whose scan input, and its driver's, come straight from a flop
# is left out of its chain
for match, pins in flops[len(flops) // 2:]:
    middle = driver.get(pins["SCD"].strip())
    if middle and middle["SCD"].strip() in driver:
        skipped = pins["SCD"]
        bypass = middle["SCD"]
        break
else:
    sys.exit("no flop to leave out")

body = match.group(0)
changed = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({bypass})", body)
open(target, "w").write(text[:match.start()] + changed + text[match.end():])
print(f"scan input of {match.group(2)} moved from {skipped.strip()} to {bypass.strip()}")
