# TopMetal2 stays empty in the block's GDS

import json
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

gds_file, top_name = sys.argv[1:3]
tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")
items = 0
failures = 0
report = open(os.environ["CHECK_REPORT"], "w")


def say(text):
    print(text)
    report.write(text + "\n")


def item(ok, name, text):
    global items, failures
    items += 1
    if not ok:
        failures += 1
    say(f"{'PASS' if ok else 'FAIL'}  {name:<16} {text}")


def finish():
    if failures:
        say(f"tm2_check: FAIL, {failures} of {items} items")
        sys.exit(1)
    say("tm2_check: PASS")
    sys.exit(0)


# TopMetal2 in the kit's layer map
layer_map = os.path.join(tech, "sg13g2.lyp")
purposes = {}
if os.path.exists(layer_map):
    for entry in ElementTree.parse(layer_map).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        if name.startswith("TopMetal2.") and "/" in source:
            number, datatype = (int(field) for field in source.split("@")[0].split("/"))
            purposes[(number, datatype)] = name
drawing = [key for key, name in purposes.items() if name == "TopMetal2.drawing"]
item(drawing == [(134, 0)], "layer map",
     f"{len(purposes)} TopMetal2 purposes in the kit's layer map, drawing on "
     + (", ".join(f"{number}/{datatype}" for number, datatype in drawing) or "none"))
if not drawing:
    finish()
layer_number = drawing[0][0]

# shapes on every datatype of that layer
if not os.path.exists(gds_file):
    item(False, "GDS", f"{gds_file} is missing")
    finish()
layout = db.Layout()
layout.read(gds_file)
top = layout.cell(top_name)
if top is None:
    item(False, "GDS", f"{gds_file} has no cell {top_name}")
    finish()

# Cells of the libraries that the design never places stay in the file as further top cells and
# are left out, as they reach no mask through the block.
counts = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != layer_number:
        continue
    count = 0
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        count += 1
        shapes.next()
    if count:
        counts[f"{info.layer}/{info.datatype}"] = count
total = sum(counts.values())
named = ", ".join(f"{key} {purposes.get(tuple(map(int, key.split('/'))), 'unmapped')}: {value}"
                  for key, value in sorted(counts.items()))
item(total == 0, "TopMetal2", f"{total} shapes under {top_name} on layer {layer_number}"
     + (f" ({named})" if named else ", any datatype"))

# TM2.bR needs two TopMetal2 lines, so an empty layer meets it. With shapes on the layer the rule is
# left to the kit's deck and the item fails here.
rules_file = os.path.join(tech, "drc", "rule_decks", "sg13g2_tech_default.json")
rules = json.load(open(rules_file))["drc_rules"] if os.path.exists(rules_file) else {}
if not all(key in rules for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr")):
    item(False, "TM2.bR", f"rule values not found in {rules_file}")
else:
    rule = (f"space {rules['TM2_bR']} um beside lines over {rules['TM2_bR_w']} um wide "
            f"and {rules['TM2_bR_cr']} um long")
    item(total == 0, "TM2.bR", rule + (", met with no TopMetal2 shape" if total == 0
                                       else ", not shown here since TopMetal2 holds shapes"))

finish()
