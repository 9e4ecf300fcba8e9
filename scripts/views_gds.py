# Read the GDS back

import re
import sys
import xml.etree.ElementTree as ElementTree

import pya

failures = []


def say(message):
    print(f"views_gds: {message}", flush=True)


# Load the layout with the kit's technology
technology = pya.Technology()
technology.load(lyt)
layout = pya.Layout()
layout.read(gds, technology.load_layout_options)
say(f"read {gds} with {lyt}, database unit {layout.dbu} um")

# Name the layers as the kit's layer properties do, and the rest as the technology's layer map
names = {}
for properties in ElementTree.parse(lyp).getroot().iter("properties"):
    source = properties.findtext("source", "")
    match = re.match(r"\s*\d+\s*/\s*\d+\s+(.*)", properties.findtext("name", ""))
    if "@" in source and match:
        names[source.split("@")[0]] = match.group(1).strip()
for name, key in re.findall(r"'([\w.]+) : (\d+/\d+)'", open(lyt).read()):
    names.setdefault(key, name)

# Check the top cell
tops = layout.top_cells()
say(f"{layout.cells()} cells, top cells: {', '.join(cell.name for cell in tops)}")
if len(tops) != 1 or tops[0].name != design:
    failures.append(f"the layout must have exactly one top cell, {design}")
    top = None
else:
    top = tops[0]

# Read the outline and the ports from the database's record
expected = {}
with open(ports) as records:
    for line in records:
        if line.startswith("#"):
            continue
        name, direction, use, edge, layer, instance_pins = line.split()
        expected[name] = layer

if top is not None:
    box = top.dbbox()
    say(f"top cell {top.name}: {box.width():.3f} x {box.height():.3f} um, "
        f"{top.child_instances()} instances")

    # Count the cells that hold no shapes; the kit's SRAM macros have no layout
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    say(f"cells without shapes: {', '.join(empty) if empty else 'none'}")
    unexpected = [name for name in empty if not name.startswith("fakeram")]
    if unexpected:
        failures.append(f"cells without shapes that the kit does not explain: {', '.join(unexpected)}")

    # Name every layer that the layout uses
    used = []
    unnamed = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if top.bbox_per_layer(index).empty():
            continue
        key = (info.layer, info.datatype)
        if f"{info.layer}/{info.datatype}" in names:
            used.append(key)
        else:
            unnamed.append(f"{info.layer}/{info.datatype}")
    say(f"{len(used)} layers in use, each named by the kit's layer properties or layer map:")
    for layer, datatype in sorted(used):
        say(f"  {layer}/{datatype} {names[f'{layer}/{datatype}']}")
    if unnamed:
        failures.append(f"layers unknown to the layer properties: {', '.join(unnamed)}")

    # Find each port's label on the top cell
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each(pya.Shapes.STexts):
            labels.setdefault(shape.text_string, set()).add(names.get(f"{info.layer}/{info.datatype}", ""))
    missing = sorted(name for name in expected if name not in labels)
    stray = sorted(name for name in labels if name not in expected)
    say(f"{len(expected) - len(missing)} of {len(expected)} ports labelled on the top cell, each on its pin's layer")
    if missing:
        failures.append(f"ports without a label: {', '.join(missing[:10])}")
    if stray:
        failures.append(f"labels that name no port: {', '.join(stray[:10])}")
    misplaced = sorted(name for name in expected if name in labels
                       and not any(label.split()[0] == expected[name] for label in labels[name]))
    if misplaced:
        failures.append(f"labels off their pin's layer: {', '.join(misplaced[:10])}")

    # Check the outline against the abstract's size
    with open(lef) as abstract:
        for line in abstract:
            words = line.split()
            if words[:1] == ["SIZE"]:
                width, height = float(words[1]), float(words[3])
    if abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3:
        failures.append(f"outline {box.width():.3f} x {box.height():.3f} um differs from the abstract's "
                        f"{width:.3f} x {height:.3f} um")

# Give the verdict
for failure in failures:
    say(failure)
if failures:
    say("FAIL")
    sys.exit(1)
say("PASS")
