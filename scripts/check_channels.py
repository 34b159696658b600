#!/usr/bin/env python3
# ============================================================================
# check_channels.py  Slice row, channel and strip check of the top
# ============================================================================

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
SLICE_MASTER      = "sab_slice"
SLICE_NAMES       = [f"u_slice{index}" for index in range(4)]
SLICE_ORIENTATION = "N"          # R0
CHANNEL_MAX_UM    = 12.0
OUTLINE_RATIO     = 1.6          # height over width
RATIO_TOLERANCE   = 0.005
STRIP_UTIL_MAX    = 0.50         # cells and SRAMs over the strip below the row
EDGE_TOLERANCE_UM = 0.001


# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------
def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = tuple(float(value) / units for value in corners.groups())

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    components = {}
    for statement in (section.group(1).split(";") if section else []):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        at = (float(place.group(2)) / units, float(place.group(3)) / units) if place else None
        components[words[1].replace("\\", "")] = {
            "master": words[2], "at": at, "orient": place.group(4) if place else None}
    return die, components


def box_of(component, sizes):
    width, height = sizes.get(component["master"], (0.0, 0.0))
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return (first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and
            first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.lines = []
        self.faults = []

    def check(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name:<20} {detail}")
        if not passed:
            self.faults.append(name)


def check_row(report, die, components, sizes):
    slices = {name: component for name, component in components.items()
              if component["master"] == SLICE_MASTER}
    names = sorted(slices)
    report.check("slice_count", names == SLICE_NAMES, f"{len(names)} slices {names}")
    placed = [name for name in SLICE_NAMES if name in slices and slices[name]["at"] is not None]
    if len(placed) != len(SLICE_NAMES) or SLICE_MASTER not in sizes:
        report.check("slice_placed", False, "slices unplaced or without a LEF size")
        return []

    boxes = [box_of(slices[name], sizes) for name in SLICE_NAMES]
    orients = sorted({slices[name]["orient"] for name in SLICE_NAMES})
    report.check("orientation", orients == [SLICE_ORIENTATION], f"{orients} (target {SLICE_ORIENTATION})")

    bottoms = [box[1] for box in boxes]
    flush = all(abs(box[3] - die[3]) <= EDGE_TOLERANCE_UM for box in boxes)
    report.check("north_row", flush and max(bottoms) - min(bottoms) <= EDGE_TOLERANCE_UM,
                 f"bottom edges {min(bottoms):.3f} to {max(bottoms):.3f} um, die top {die[3]:.3f} um")
    report.check("west_to_east", all(first[0] < second[0] for first, second in zip(boxes, boxes[1:])),
                 f"west edges {[round(box[0], 3) for box in boxes]}")

    channels = []
    for index, (first, second) in enumerate(zip(boxes, boxes[1:])):
        gap = second[0] - first[2]
        report.check("channel_width", 0.0 < gap <= CHANNEL_MAX_UM + EDGE_TOLERANCE_UM,
                     f"{SLICE_NAMES[index]} to {SLICE_NAMES[index + 1]}: {gap:.3f} um (max {CHANNEL_MAX_UM})")
        channels.append((first[2], max(first[1], second[1]), second[0], min(first[3], second[3])))

    width, height = sizes[SLICE_MASTER]
    ratio = height / width if width else 0.0
    report.check("slice_outline", abs(ratio - OUTLINE_RATIO) <= RATIO_TOLERANCE,
                 f"{width:.2f} x {height:.2f} um, ratio {ratio:.4f} (target {OUTLINE_RATIO})")
    return channels


def check_strip(report, die, components, sizes, channels):
    slices = [box_of(component, sizes) for component in components.values()
              if component["master"] == SLICE_MASTER and component["at"] is not None]
    strip_top = min((box[1] for box in slices), default=die[3])
    strip_area = (die[2] - die[0]) * (strip_top - die[1])

    area = 0.0
    in_channels = []
    for name, component in components.items():
        if component["master"] == SLICE_MASTER or component["at"] is None:
            continue
        box = box_of(component, sizes)
        area += (box[2] - box[0]) * (box[3] - box[1])
        if any(overlaps(box, channel) for channel in channels):
            in_channels.append(name)
    report.check("plain_channels", not in_channels, f"{len(in_channels)} cells in channels {in_channels[:3]}")

    utilization = area / strip_area if strip_area > 0 else 1.0
    report.check("strip_utilization", 0.0 < utilization <= STRIP_UTIL_MAX,
                 f"{100 * utilization:.1f}% of {strip_area:.0f} um2 (max {100 * STRIP_UTIL_MAX:.0f}%)")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Slice row, channel and strip check of the top")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components = read_def(args.def_file)

    report = Report()
    channels = check_row(report, die, components, sizes)
    check_strip(report, die, components, sizes, channels)

    print("\n".join(report.lines))
    if report.faults:
        print(f"FAIL: {len(report.faults)} checks failed: {', '.join(sorted(set(report.faults)))}")
        return 1
    print("PASS: slice row, channels and strip")
    return 0


if __name__ == "__main__":
    sys.exit(main())
