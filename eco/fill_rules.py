#!/usr/bin/env python3
"""Writes a copy of the fill rules with only the layers named."""
import json
import sys

rules, out, *layers = sys.argv[1:]
data = json.load(open(rules))
missing = [name for name in layers if name not in data['layers']]
if missing:
    sys.exit(f'fill_rules: {rules} has no rules for {missing}')
data['layers'] = {name: rule for name, rule in data['layers'].items() if name in layers}
json.dump(data, open(out, 'w'), indent=2)
