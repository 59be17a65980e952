#!/usr/bin/env python3
# Frozen exceptions of the ECO lane

import json
import re
import sys
import tomllib

changes_path, config_path = sys.argv[1], sys.argv[2]

# Read the cells that the ECO removes or moves and the flops that it adds
try:
    with open(changes_path, "rb") as stream:
        names = sorted(set(tomllib.load(stream)["except"]))
except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
    print(f"frozen except: FAIL cannot read the except list of {changes_path}: {error}")
    sys.exit(1)

# Replace the except line of the [frozen] table
with open(config_path) as stream:
    text = stream.read()
frozen = re.search(r"^\[frozen\]\n(?:(?!^\[).*\n)*", text, re.M)
if frozen is None or not re.search(r"^except = .*$", frozen.group(0), re.M):
    print(f"frozen except: FAIL no except line in the [frozen] table of {config_path}")
    sys.exit(1)
table = re.sub(r"^except = .*$", "except = " + json.dumps(names), frozen.group(0), count=1, flags=re.M)
with open(config_path, "w") as stream:
    stream.write(text[: frozen.start()] + table + text[frozen.end():])
print(f"frozen except: {len(names)} names from {changes_path} written to {config_path}")
