import re
import sys

# A copy of a block's timing model with every timing group of one pin left out, as a model
# that lost the checks of an input would be.
source, copy, pin = sys.argv[1:4]
lines = open(source).read().split("\n")
kept = []
inside_pin = False
skipping = 0
removed = 0
for line in lines:
    if re.match(rf'\s*pin\("?{re.escape(pin)}"?\)\s*\{{', line):
        inside_pin = True
    elif inside_pin and re.match(r"\s*pin\(", line):
        inside_pin = False
    if inside_pin and not skipping and re.match(r"\s*timing\(\)\s*\{", line):
        skipping = 1
        removed += 1
        continue
    if skipping:
        skipping += line.count("{") - line.count("}")
        continue
    kept.append(line)
if not removed:
    sys.exit(f"{source} has no timing group on pin {pin}")
open(copy, "w").write("\n".join(kept))
print(f"{removed} timing groups of {pin} left out of {copy}")
