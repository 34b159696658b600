#!/usr/bin/env python3
# ============================================================================
# check_dropin.py  Outlines and pins against a released layout
# ============================================================================

import argparse
import hashlib
import json
import re
import shlex
import sys

LEVELS = ("sab_slice", "sab_top")
LEVEL_DEFS = {"sab_slice": "sab_slice_lp/final/sab_slice.def", "sab_top": "sab_top_lp/final/sab_top.def"}
LISTED = 5

# A pin shape's corner turned by each DEF orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
# Only the units, the die area and the pins are read, and the file is left
# at the end of the pins, so that a large top DEF reads in seconds.
def read_def(path):
    units = None
    die = None
    pins_text = []
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if in_pins:
                if line.startswith("END PINS"):
                    break
                pins_text.append(line)
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif re.match(r"PINS\s+\d+\s*;", line):
                in_pins = True
    if units is None or die is None or not in_pins:
        raise ValueError(f"{path} has no units, die area or pins")

    pins = {}
    for statement in " ".join(pins_text).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] != "-":
            continue
        name, pin = read_pin(words)
        pins[name] = pin
    return {"units": units, "die": die, "pins": pins}


def read_pin(words):
    name = words[1]
    direction = use = None
    ports = []
    shapes = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            direction = words[index + 1]
        elif word == "USE":
            use = words[index + 1]
        elif word == "PORT":
            shapes = []
            ports.append({"shapes": shapes, "at": None})
        elif word == "LAYER":
            if not ports:
                ports.append({"shapes": shapes, "at": None})
            layer = words[index + 1]
            start = words.index("(", index)
            x0, y0 = int(words[start + 1]), int(words[start + 2])
            x1, y1 = int(words[start + 5]), int(words[start + 6])
            shapes.append((layer, x0, y0, x1, y1))
            index = start + 7
            continue
        elif word in ("POLYGON", "VIA"):
            raise ValueError(f"pin {name} has a {word.lower()} shape, which this check does not read")
        elif word in ("PLACED", "FIXED", "COVER"):
            if not ports:
                ports.append({"shapes": shapes, "at": None})
            start = words.index("(", index)
            ports[-1]["at"] = (int(words[start + 1]), int(words[start + 2]), words[start + 4])
            index = start + 5
            continue
        index += 1

    placed = []
    for port in ports:
        if port["at"] is None:
            continue
        x, y, orient = port["at"]
        turn = ORIENTATIONS[orient]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            ax, ay = turn(x0, y0)
            bx, by = turn(x1, y1)
            placed.append([layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)])
    return name, {"direction": direction, "use": use, "shapes": sorted(placed)}


def scaled(level, units):
    # Coordinates in the reference's units
    if level["units"] == units:
        return level
    factor = units / level["units"]
    pins = {}
    for name, pin in level["pins"].items():
        shapes = [[shape[0]] + [round(value * factor) for value in shape[1:]] for shape in pin["shapes"]]
        pins[name] = dict(pin, shapes=shapes)
    return {"units": units, "die": [round(value * factor) for value in level["die"]], "pins": pins}


# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
# One pin a line, so that a change shows as a short diff
def write_reference(path, header, levels):
    lines = ["{"]
    for key, value in header.items():
        lines.append(f"  {json.dumps(key)}: {json.dumps(value)},")
    lines.append('  "levels": {')
    for level_index, (name, level) in enumerate(levels.items()):
        lines.append(f"    {json.dumps(name)}: {{")
        lines.append(f'      "units": {level["units"]},')
        lines.append(f'      "die": {json.dumps(level["die"])},')
        lines.append('      "pins": {')
        pin_names = sorted(level["pins"])
        for pin_index, pin_name in enumerate(pin_names):
            comma = "," if pin_index < len(pin_names) - 1 else ""
            pin = level["pins"][pin_name]
            fields = [pin["direction"], pin["use"], pin["shapes"]]
            lines.append(f"        {json.dumps(pin_name)}: {json.dumps(fields)}{comma}")
        lines.append("      }")
        lines.append("    }" + ("," if level_index < len(levels) - 1 else ""))
    lines.append("  }")
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def make_reference(args):
    levels = {}
    sources = {}
    for level in LEVELS:
        path = f"{args.release}/{LEVEL_DEFS[level]}"
        levels[level] = read_def(path)
        sources[level] = {"def": LEVEL_DEFS[level], "sha256": sha256(path)}
    header = {
        "generated": "by this command, do not edit: " + shlex.join(["python3"] + sys.argv),
        "release": args.label,
        "sources": sources,
        "pin": "direction, use, shapes as layer x0 y0 x1 y1 in database units",
    }
    write_reference(args.out, header, levels)
    for level in LEVELS:
        print(f"{level}: die {format_die(levels[level])}, {len(levels[level]['pins'])} pins")
    return 0


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def format_die(level):
    die = level["die"]
    units = level["units"]
    if len(die) != 4:
        return "polygon " + " ".join(str(value / units) for value in die)
    return f"{(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um at ({die[0] / units:g}, {die[1] / units:g})"


def format_shapes(shapes, units):
    if not shapes:
        return "unplaced"
    if len(shapes) > 1:
        return f"{len(shapes)} shapes on {' '.join(sorted({shape[0] for shape in shapes}))}"
    layer, x0, y0, x1, y1 = shapes[0]
    return f"{layer} ({x0 / units:g}, {y0 / units:g}) ({x1 / units:g}, {y1 / units:g})"


def compare_level(name, reference, layout, release):
    layout = scaled(layout, reference["units"])
    units = reference["units"]
    faults = []
    rows = []

    die_same = layout["die"] == reference["die"]
    rows.append((name, "outline", format_die(reference), format_die(layout), die_same))
    if not die_same:
        faults.append(f"{name} outline is {format_die(layout)}, {release} {format_die(reference)}")

    wanted = reference["pins"]
    found = layout["pins"]
    missing = sorted(set(wanted) - set(found))
    added = sorted(set(found) - set(wanted))
    moved = []
    changed = []
    for pin in sorted(set(wanted) & set(found)):
        if found[pin]["shapes"] != wanted[pin]["shapes"]:
            moved.append(pin)
        elif (found[pin]["direction"], found[pin]["use"]) != (wanted[pin]["direction"], wanted[pin]["use"]):
            changed.append(pin)

    differ = len(moved) + len(missing) + len(added) + len(changed)
    rows.append((name, "pins", f"{len(wanted)} pins", f"{len(found)} pins, {differ} differ", differ == 0))
    for pin in moved[:LISTED]:
        rows.append((name, pin, format_shapes(wanted[pin]["shapes"], units),
                     format_shapes(found[pin]["shapes"], units), False))
    for pin in missing[:LISTED]:
        rows.append((name, pin, format_shapes(wanted[pin]["shapes"], units), "missing", False))
    for pin in added[:LISTED]:
        rows.append((name, pin, "none", format_shapes(found[pin]["shapes"], units), False))
    for pin in changed[:LISTED]:
        rows.append((name, pin, f"{wanted[pin]['direction']} {wanted[pin]['use']}",
                     f"{found[pin]['direction']} {found[pin]['use']}", False))
    for label, pins in (("moved", moved), ("missing", missing), ("added", added),
                        ("of other direction or use", changed)):
        if pins:
            more = f" and {len(pins) - LISTED} more" if len(pins) > LISTED else ""
            faults.append(f"{name} pins {label}: {', '.join(pins[:LISTED])}{more}")
    return rows, faults


def read_reference(path):
    with open(path) as handle:
        reference = json.load(handle)
    for level in reference["levels"].values():
        level["pins"] = {name: {"direction": direction, "use": use, "shapes": shapes}
                         for name, (direction, use, shapes) in level["pins"].items()}
    return reference


def check(args):
    reference = read_reference(args.reference)
    release = reference.get("release", "release 2.0")
    layouts = {"sab_slice": args.slice_def, "sab_top": args.top_def}

    rows = []
    faults = []
    for level, path in layouts.items():
        if path is None:
            continue
        if level not in reference["levels"]:
            faults.append(f"{args.reference} has no {level}")
            continue
        try:
            layout = read_def(path)
        except (OSError, ValueError) as error:
            faults.append(f"{level}: {error}")
            continue
        level_rows, level_faults = compare_level(level, reference["levels"][level], layout, release)
        rows.extend(level_rows)
        faults.extend(level_faults)
    if not rows and not faults:
        faults.append("no DEF given")

    print(f"outlines and pins against {args.reference} ({release})")
    for level, path in layouts.items():
        if path is not None:
            print(f"{level:<10} {path}")
    print()
    print(f"{'level':<10} {'item':<16} {release:<40} {'this layout':<40} verdict")
    for level, item, wanted, found, same in rows:
        print(f"{level:<10} {item:<16} {wanted:<40} {found:<40} {'same' if same else 'differs'}")
    print()
    if faults:
        print(f"FAIL: drop-in: {'; '.join(faults)}")
        return 1
    levels = " and ".join(level for level, path in layouts.items() if path is not None)
    print(f"PASS: drop-in: outline and every pin of {levels} as in {release}")
    return 0


# ----------------------------------------------------------------------------
# Pin plan
# ----------------------------------------------------------------------------
def write_pin_plan(args):
    """Database commands that give every signal pin of one level exactly
    the shape that the reference has, in database units."""
    with open(args.reference) as handle:
        reference = json.load(handle)
    level = reference["levels"][args.level]
    lines = [f"# Signal pins of {args.level} as in {reference['release']}, written by",
             f"# scripts/check_dropin.py pins from {args.reference}; do not edit",
             f"set plan_units {level['units']}",
             "proc plan_pin {name layer x0 y0 x1 y1} {",
             "    set block [ord::get_db_block]",
             "    set scale [expr {[$block getDbUnitsPerMicron] / $::plan_units}]",
             "    set bterm [$block findBTerm $name]",
             "    if {$bterm eq \"NULL\"} {",
             "        error \"pin plan: no port $name\"",
             "    }",
             "    foreach bpin [$bterm getBPins] {",
             "        odb::dbBPin_destroy $bpin",
             "    }",
             "    set bpin [odb::dbBPin_create $bterm]",
             "    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \\",
             "        [expr {$x0 * $scale}] [expr {$y0 * $scale}] [expr {$x1 * $scale}] [expr {$y1 * $scale}]",
             "    $bpin setPlacementStatus FIRM",
             "}"]
    count = 0
    for name, (direction, use, shapes) in level["pins"].items():
        if use in ("POWER", "GROUND"):
            continue
        if len(shapes) != 1:
            sys.exit(f"pins: {args.level} pin {name} has {len(shapes)} shapes, one expected")
        layer, x0, y0, x1, y1 = shapes[0]
        lines.append(f"plan_pin {{{name}}} {layer} {x0} {y0} {x1} {y1}")
        count += 1
    if not count:
        sys.exit(f"pins: no signal pin of {args.level} in {args.reference}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pins: {count} signal pins of {args.level} written to {args.out}")
    return 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Outlines and pins against a released layout")
    commands = parser.add_subparsers(dest="command", required=True)

    writer = commands.add_parser("reference", help="write the reference from a release's final DEFs")
    writer.add_argument("--release", required=True, help="build folder of the release (build/f16)")
    writer.add_argument("--label", default="release 2.0")
    writer.add_argument("--out", required=True)

    checker = commands.add_parser("check", help="compare final DEFs with the reference")
    checker.add_argument("--reference", required=True)
    checker.add_argument("--slice-def")
    checker.add_argument("--top-def")

    planner = commands.add_parser("pins", help="write the database commands that place one level's pins as in the reference")
    planner.add_argument("--reference", required=True)
    planner.add_argument("--level", required=True, choices=["sab_slice", "sab_top"])
    planner.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "reference":
        return make_reference(args)
    if args.command == "pins":
        return write_pin_plan(args)
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
