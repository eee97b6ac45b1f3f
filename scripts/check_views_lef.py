# LEF view check against the GDS

import os
import re
import sys

import klayout.db as db


def read_layer_map(platform_dir):
    """Return {(name, purpose): (layer, datatype)} from the kit's KLayout technology."""
    with open(os.path.join(platform_dir, "KLayout/asap7.lyt")) as stream:
        text = stream.read()
    found = {}
    for name, purpose, layer, datatype in re.findall(r"'(\w+)(?:\.(PIN|LABEL))? : (\d+)/(\d+)'", text):
        found[(name, purpose or "SHAPE")] = (int(layer), int(datatype))
    if not found:
        raise SystemExit(f"ERROR: no layer map in {platform_dir}/KLayout/asap7.lyt")
    return found


def read_lef(path):
    """Return the macro name, its size, {pin: {use, shapes}} and {layer: [boxes]} of obstructions."""
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "shapes": []}
            elif words[0] == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif words[0] == "OBS":
                in_obs = True
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = db.DBox(*[float(value) for value in words[1:5]])
                if in_obs:
                    obstructions.setdefault(layer, []).append(box)
                elif pin:
                    pins[pin]["shapes"].append((layer, box))
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
    return macro, size, pins, obstructions


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_views_lef.py VIEW.lef VIEW.gds")
    lef_path, gds_path = sys.argv[1:]
    for path in (lef_path, gds_path):
        if not os.path.isfile(path):
            raise SystemExit(f"ERROR: missing input {path}")
    platform_dir = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
    layer_map = read_layer_map(platform_dir)
    faults = []

    # Read both views
    macro, size, pins, obstructions = read_lef(lef_path)
    print(f"lef: {lef_path}: {macro}, {size[0]} x {size[1]} um, {len(pins)} pins, obstructions on {len(obstructions)} layers")
    layout = db.Layout()
    layout.read(gds_path)
    cell = layout.cell(macro)
    if cell is None:
        raise SystemExit(f"ERROR: {gds_path} has no cell {macro}")
    print(f"lef: {gds_path}: cell {macro} read")

    # Compare the outline
    outline_layer = layout.find_layer(*layer_map[("DIEAREA", "SHAPE")])
    outline = db.Region(cell.begin_shapes_rec(outline_layer)).bbox().to_dtype(layout.dbu) if outline_layer is not None else db.DBox()
    if outline != db.DBox(0, 0, size[0], size[1]):
        faults.append(f"outline {outline} in the GDS, SIZE {size[0]} BY {size[1]} in the LEF")

    # Collect the GDS pin shapes and labels of the top cell by layer
    pin_regions = {}
    labels = {}
    for (name, purpose), (number, datatype) in layer_map.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        if purpose == "PIN":
            pin_regions[name] = db.Region(cell.shapes(index))
        elif purpose == "LABEL":
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    text = shape.text
                    labels.setdefault(text.string, []).append((name, db.DPoint(text.x * layout.dbu, text.y * layout.dbu)))

    # Check each LEF pin against the GDS pin shapes and labels
    to_dbu = db.CplxTrans(layout.dbu).inverted()
    for pin, info in sorted(pins.items()):
        for layer, box in info["shapes"]:
            wanted = db.Region(to_dbu * box)
            if not (wanted - pin_regions.get(layer, db.Region())).is_empty():
                faults.append(f"pin {pin}: {layer} {box} is not covered by a GDS pin shape")
        placed = [
            (layer, point)
            for layer, point in labels.get(pin, [])
            if any(layer == shape_layer and box.contains(point) for shape_layer, box in info["shapes"])
        ]
        if not placed:
            faults.append(f"pin {pin}: no GDS label inside its LEF shapes")
    for name in sorted(set(labels) - set(pins)):
        faults.append(f"GDS label {name} has no LEF pin")

    # Check that every metal shape of the layout lies under an obstruction or a pin of its layer
    die = db.DBox(0, 0, size[0], size[1])
    for (name, purpose), (number, datatype) in sorted(layer_map.items()):
        if purpose != "SHAPE" or not re.fullmatch(r"M\d", name):
            continue
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        covered = db.Region()
        for box in obstructions.get(name, []):
            covered.insert(to_dbu * box)
        for info in pins.values():
            for layer, box in info["shapes"]:
                if layer == name:
                    covered.insert(to_dbu * box)
        open_area = db.Region(to_dbu * die) - covered
        if open_area.is_empty():
            continue
        shapes = db.Region(cell.begin_shapes_rec_touching(index, open_area.bbox())) & open_area
        if not shapes.is_empty():
            box = shapes.bbox().to_dtype(layout.dbu)
            faults.append(f"{name}: {shapes.count()} shapes of the layout lie outside the LEF's obstructions and pins, within {box}")
        else:
            print(f"lef: {name} open over {open_area.area() * layout.dbu * layout.dbu:.1f} um2, no layout metal there")

    # List the signal pins by edge, each bus with its layers and its span along the edge
    groups = {}
    for pin, info in pins.items():
        if info["use"] != "SIGNAL" or not info["shapes"]:
            continue
        layer, box = info["shapes"][0]
        if box.left <= 0:
            edge, place = "left", box.center().y
        elif box.right >= size[0]:
            edge, place = "right", box.center().y
        elif box.bottom <= 0:
            edge, place = "bottom", box.center().x
        elif box.top >= size[1]:
            edge, place = "top", box.center().x
        else:
            edge, place = "inside", box.center().x
            faults.append(f"pin {pin} does not touch an edge")
        group = groups.setdefault((edge, re.sub(r"\[\d+\]$", "", pin)), {"layers": set(), "places": []})
        group["layers"].add(layer)
        group["places"].append(place)
    print("lef: signal pins by edge, span in um along the edge from the lower left corner")
    print(f"  {'edge':7s} {'pins':24s} {'count':>5s} {'layers':8s} {'span':>19s}")
    for (edge, name), group in sorted(groups.items(), key=lambda item: (item[0][0], min(item[1]["places"]))):
        span = f"{min(group['places']):.3f}-{max(group['places']):.3f}"
        print(f"  {edge:7s} {name:24s} {len(group['places']):5d} {','.join(sorted(group['layers'])):8s} {span:>19s}")

    for fault in faults[:40]:
        print(f"FAIL: {fault}")
    if len(faults) > 40:
        print(f"FAIL: and {len(faults) - 40} more")
    signal = sum(1 for info in pins.values() if info["use"] == "SIGNAL")
    print(f"lef: {signal} signal and {len(pins) - signal} supply pins compared with the GDS")
    if faults:
        print(f"check_views_lef: {macro} FAIL with {len(faults)} faults")
        sys.exit(1)
    print(f"check_views_lef: {macro} PASS")


if __name__ == "__main__":
    main()
