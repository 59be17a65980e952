#!/usr/bin/env python3
# Frozen exceptions of the ECO lane

import json
import re
import sys

changes_path, config_path = sys.argv[1], sys.argv[2]

# Read the cells that the ECO removes or moves and the flops that it adds, one name a line
try:
    with open(changes_path) as stream:
        lines = stream.read().splitlines()
except OSError as error:
    print(f"frozen except: FAIL cannot read {changes_path}: {error.strerror}")
    sys.exit(1)
names = sorted({line.split()[0] for line in lines if line.strip() and not line.lstrip().startswith("#")})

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
