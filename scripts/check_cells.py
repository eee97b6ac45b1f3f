#!/usr/bin/env python3
"""Threshold mix, slice utilization and slice channels from the final DEFs."""

import argparse
import os
import re
import sys

SLVT_LIMIT = 32.0
UTILIZATION_TARGET = 58.0
UTILIZATION_BAND = (57.0, 59.0)
ASPECT_BAND = (2.8, 3.2)
CHANNEL_LIMIT = 10.0
KEEPOUT_WIDTH = 30.0
BLOCKS = {"raim_slice", "fakeregfile_128x64"}
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class CheckError(Exception):
    pass


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
        kind = name = None
        entry = {}
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if kind is None and words[0] in ("MACRO", "SITE") and len(words) > 1:
                    kind, name, entry = words[0], words[1], {}
                elif kind and words[0] == "CLASS":
                    entry["class"] = " ".join(words[1:]).rstrip(" ;")
                elif kind and words[0] == "SIZE" and len(words) >= 4:
                    entry["size"] = (float(words[1]), float(words[3]))
                elif kind and words[0] == "END" and len(words) > 1 and words[1] == name:
                    (masters if kind == "MACRO" else sites)[name] = entry
                    kind = None
    return masters, sites


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing input {path}")
    design = None
    units = None
    die = None
    rows = []
    components = []
    in_components = False
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if in_components:
                if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                    in_components = False
                    continue
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                if statement[0] != "-" or len(statement) < 3:
                    raise CheckError(f"{path}: component not understood: {' '.join(statement)}")
                place = None
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "COVER"):
                        place = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
                components.append((statement[1], statement[2], place))
                statement = []
            elif words[0] == "DESIGN" and len(words) > 1:
                design = words[1]
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?[0-9]+", word)]
                if len(numbers) != 4:
                    raise CheckError(f"{path}: die area not a rectangle: {line.strip()}")
                die = numbers
            elif words[0] == "ROW":
                rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] == "COMPONENTS":
                in_components = True
    if design is None or units is None or die is None:
        raise CheckError(f"{path}: no design, units or die area")
    if not components:
        raise CheckError(f"{path}: no components")
    return {"path": path, "design": design, "units": units, "die": die, "rows": rows, "components": components}


def threshold_mix(layout, masters):
    count = {"R": 0, "L": 0, "SL": 0, "other": 0}
    blocks = {}
    area = 0.0
    for name, master, place in layout["components"]:
        if master in BLOCKS:
            blocks[master] = blocks.get(master, 0) + 1
            continue
        if master not in masters:
            raise CheckError(f"{layout['path']}: master {master} of {name} is in no LEF read")
        if masters[master].get("class") != "CORE":
            continue
        match = THRESHOLD.search(master)
        count[match.group(1) if match else "other"] += 1
        width, height = masters[master]["size"]
        area += width * height
    return count, area, blocks


def core_area(layout, sites):
    if not layout["rows"]:
        raise CheckError(f"{layout['path']}: no rows")
    units = layout["units"]
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    for site, x, y, number, step in layout["rows"]:
        if site not in sites:
            raise CheckError(f"{layout['path']}: site {site} is in no LEF read")
        height = sites[site]["size"][1]
        x0 = min(x0, x / units)
        y0 = min(y0, y / units)
        x1 = max(x1, (x + number * step) / units)
        y1 = max(y1, y / units + height)
    return (x1 - x0) * (y1 - y0)


def share(count):
    cells = sum(count.values())
    return cells, (100.0 * count["SL"] / cells if cells else 0.0)


def check_slvt(levels, masters):
    faults = 0
    total = {"R": 0, "L": 0, "SL": 0, "other": 0}
    slice_count = None
    slices_at_top = 0
    print(f"{'level':<12} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'other':>6} {'slvt_share':>11}  verdict")
    for level, layout in levels:
        count, _, blocks = threshold_mix(layout, masters)
        cells, percent = share(count)
        if cells == 0:
            raise CheckError(f"{layout['path']}: no standard cells counted")
        verdict = "pass" if percent <= SLVT_LIMIT else f"FAIL over {SLVT_LIMIT:.0f}%"
        faults += verdict != "pass"
        print(f"{level:<12} {cells:8d} {count['R']:8d} {count['L']:8d} {count['SL']:8d} {count['other']:6d} {percent:10.1f}%  {verdict}")
        if level == "raim_slice":
            slice_count = count
        else:
            slices_at_top = blocks.get("raim_slice", 0)
        for key in total:
            total[key] += count[key]
    if len(levels) > 1:
        if slices_at_top != 8:
            raise CheckError(f"the top holds {slices_at_top} slices, not 8")
        for key in total:
            total[key] += (slices_at_top - 1) * slice_count[key]
        cells, percent = share(total)
        verdict = "pass" if percent <= SLVT_LIMIT else f"FAIL over {SLVT_LIMIT:.0f}%"
        faults += verdict != "pass"
        print(f"{'whole':<12} {cells:8d} {total['R']:8d} {total['L']:8d} {total['SL']:8d} {total['other']:6d} {percent:10.1f}%  {verdict}")
    return faults


def check_utilization(layout, masters, sites):
    _, area, _ = threshold_mix(layout, masters)
    core = core_area(layout, sites)
    percent = 100.0 * area / core
    low, high = UTILIZATION_BAND
    inside = low <= percent <= high
    print(f"slice utilization {percent:.1f}% ({area:.1f} um2 of cells in {core:.1f} um2 of core), "
          f"target {UTILIZATION_TARGET:.0f}%, {percent - UTILIZATION_TARGET:+.1f} points, band {low:.0f} to {high:.0f}%: "
          + ("pass" if inside else "FAIL outside the band"))
    return 0 if inside else 1


def check_channels(top, slice_layout):
    units = top["units"]
    width = (slice_layout["die"][2] - slice_layout["die"][0]) / slice_layout["units"]
    height = (slice_layout["die"][3] - slice_layout["die"][1]) / slice_layout["units"]
    boxes = []
    for name, master, place in top["components"]:
        if master != "raim_slice":
            continue
        if place is None:
            raise CheckError(f"{top['path']}: slice {name} is not placed")
        x, y, orient = place
        dx, dy = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        boxes.append((x / units, x / units + dx, name))
    if len(boxes) != 8:
        raise CheckError(f"{top['path']}: {len(boxes)} slices placed, not 8")
    boxes.sort()
    die_x0, _, die_x1, _ = [value / units for value in top["die"]]
    centre = (die_x0 + die_x1) / 2
    keepout = (centre - KEEPOUT_WIDTH / 2, centre + KEEPOUT_WIDTH / 2)
    faults = 0
    keepout_gaps = 0
    for (left_x0, left_x1, left), (right_x0, right_x1, right) in zip(boxes, boxes[1:]):
        gap = right_x0 - left_x1
        if left_x1 <= centre <= right_x0:
            keepout_gaps += 1
            fits = left_x1 <= keepout[0] and right_x0 >= keepout[1]
            position = [box[2] for box in boxes].index(left)
            verdict = "keep-out, not a channel" if fits and position == 3 else "FAIL keep-out not clear between the fourth and fifth slice"
        elif 0.0 <= gap <= CHANNEL_LIMIT:
            verdict = "pass"
        else:
            verdict = f"FAIL outside 0 to {CHANNEL_LIMIT:.0f} um"
        faults += verdict.startswith("FAIL")
        print(f"channel {left} to {right}: {gap:.3f} um  {verdict}")
    if keepout_gaps != 1:
        print(f"FAIL: {keepout_gaps} gaps hold the keep-out centre at x {centre:.3f} um, not 1")
        faults += 1
    die_width = (top["die"][2] - top["die"][0]) / units
    die_height = (top["die"][3] - top["die"][1]) / units
    aspect = die_width / die_height
    low, high = ASPECT_BAND
    verdict = "pass" if low <= aspect <= high else f"FAIL outside {low:.1f} to {high:.1f}"
    faults += verdict != "pass"
    print(f"die {die_width:.3f} x {die_height:.3f} um, aspect {aspect:.2f}:1  {verdict}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["slvt", "utilization"])
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    options = parser.parse_args()

    lef_dir = os.path.join(options.platform, "lef")
    lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs.append(os.path.join(lef_dir, "fakeregfile_128x64.lef"))
    try:
        print(f"check_cells {options.check}: reading the kit LEFs")
        masters, sites = read_lefs(lefs)
        print(f"check_cells {options.check}: reading {options.slice_def}")
        slice_layout = read_def(options.slice_def)
        if slice_layout["design"] != "raim_slice":
            raise CheckError(f"{options.slice_def} holds {slice_layout['design']}, not raim_slice")
        top = None
        if options.top_def:
            print(f"check_cells {options.check}: reading {options.top_def}")
            top = read_def(options.top_def)
            if top["design"] != "raim_top":
                raise CheckError(f"{options.top_def} holds {top['design']}, not raim_top")
        if options.check == "slvt":
            levels = [("raim_slice", slice_layout)] + ([("raim_top", top)] if top else [])
            faults = check_slvt(levels, masters)
        else:
            faults = check_utilization(slice_layout, masters, sites)
            if top:
                faults += check_channels(top, slice_layout)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"ERROR: {error}")
        print(f"check_cells {options.check}: FAIL, the check could not run")
        return 1
    scope = "raim_slice and raim_top" if top else "raim_slice"
    if faults:
        print(f"check_cells {options.check}: {scope} FAIL with {faults} faults")
        return 1
    print(f"check_cells {options.check}: {scope} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
