#!/usr/bin/env python3
# ============================================================================
# fill_rules.py : fill rules of one level's metal layers
# ============================================================================

import json
import sys

source, target, *layers = sys.argv[1:]
with open(source) as stream:
    rules = json.load(stream)

missing = [name for name in layers if name not in rules["layers"]]
if not layers or missing:
    sys.exit(f"fill_rules.py: no rules for {' '.join(missing) or 'any layer'} in {source}")

rules["layers"] = {name: rules["layers"][name] for name in layers}
with open(target, "w") as stream:
    json.dump(rules, stream, indent=2)
