#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Floorplan and scan check of a placed DEF
# ============================================================================

import argparse
import bisect
import re
import sys
import tomllib
from collections import defaultdict

ORIENT_PIN_SIDE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
LAYER_NUMBER = re.compile(r"M(\d+)")


# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------
# Buffers and inverters, clock ones included, that a tree may pass through
REPEATER = r"(BUF|INV|HB|CKINV|CKBUF)"


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INPUT"
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if place:
            location = (float(place.group(2)) / units, float(place.group(3)) / units)
            components[words[1]] = {"master": words[2], "at": location, "orient": place.group(4)}
        else:
            components[words[1]] = {"master": words[2], "at": None, "orient": None}

    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        layer = re.search(r"LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        special = "SPECIAL" in statement
        if layer and place:
            x = float(place.group(2)) / units
            y = float(place.group(3)) / units
            box = [float(value) / units for value in layer.groups()[1:]]
            pins[name] = {"layer": layer.group(1), "box": (x + box[0], y + box[1], x + box[2], y + box[3]),
                          "special": special}
        else:
            pins[name] = {"layer": None, "box": None, "special": special}

    nets = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
    return die, components, pins, nets


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
def read_flow_settings(flow_dir):
    settings = {}
    for name in ("setup.tcl", "floorplan.tcl", "place.tcl"):
        try:
            with open(f"{flow_dir}/{name}") as handle:
                for line in handle:
                    match = re.match(r"^\s*set\s+(\w+)\s+(\S+)\s*$", line)
                    if match:
                        settings[match.group(1)] = match.group(2)
        except FileNotFoundError:
            pass
    return settings


def layer_number(name):
    match = LAYER_NUMBER.fullmatch(name or "")
    return int(match.group(1)) if match else None


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.faults = []
        self.lines = []

    def check(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name:<24} {detail}")
        if not passed:
            self.faults.append(name)


def check_outline(report, targets, die, settings):
    width = die[2] - die[0]
    height = die[3] - die[1]
    ratio = height / width if width else 0.0
    goal = targets["outline"]["ratio"]
    report.check("outline_ratio", abs(ratio - goal) <= targets["outline"]["ratio_tolerance"],
                 f"{width:.2f} x {height:.2f} um, ratio {ratio:.4f} (target {goal})")
    flow_ratio = float(settings.get("outline_ratio", "nan"))
    report.check("flow_outline_ratio", flow_ratio == goal, f"flow sets {settings.get('outline_ratio')}")


def instance_box(component, masters):
    width, height = masters.get(component["master"], {"size": (0.0, 0.0)})["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def check_utilization(report, targets, die, components, masters, settings):
    core = (die[2] - die[0]) * (die[3] - die[1])
    area = 0.0
    for component in components.values():
        width, height = masters.get(component["master"], {"size": (0.0, 0.0)})["size"]
        area += width * height
    utilization = area / core if core else 0.0
    window = targets["utilization"]
    low = window["start"] - window["start_tolerance"]
    report.check("utilization", low <= utilization <= window["placed_max"],
                 f"{100 * utilization:.1f}% of the core (window {100 * low:.0f} to {100 * window['placed_max']:.0f}%)")
    flow_start = float(settings.get("target_utilization", "nan"))
    report.check("flow_utilization", abs(flow_start - window["start"]) < 1e-9,
                 f"flow starts at {settings.get('target_utilization')}")


def check_macros(report, targets, die, components, masters):
    rules = targets["macros"]
    macros = {name: component for name, component in components.items()
              if component["master"] in (rules["buffer_master"], rules["queue_master"])}
    boxes = {name: instance_box(component, masters) for name, component in macros.items()}
    report.check("macro_count", len(macros) == 9, f"{len(macros)} macros")

    north_edge = die[3] - rules["buffer_depth_um"]
    middle = (die[0] + die[2]) / 2
    top_tier = max((box[3] for name, box in boxes.items()
                    if macros[name]["master"] == rules["buffer_master"]), default=0.0)
    report.check("macro_north_flush", abs(top_tier - die[3]) < 1e-3,
                 f"buffer top edge at {top_tier:.3f}, core top at {die[3]:.3f}")

    for name, component in sorted(macros.items()):
        box = boxes[name]
        orient = component["orient"]
        inside = box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3]
        report.check(f"macro_inside", inside, name)
        report.check("macro_orientation", orient in rules["orientations"], f"{name} {orient}")
        if component["master"] == rules["buffer_master"]:
            report.check("macro_band", box[1] >= north_edge - 1e-3,
                         f"{name} from y {box[1]:.2f} (band from {north_edge:.2f})")
            half = "low" if "u_low" in name else "high"
            west = (box[0] + box[2]) / 2 < middle
            report.check("macro_group", west == (half == "low"), f"{name} in the {'west' if west else 'east'} group")
        else:
            report.check("macro_band", box[3] <= north_edge + 1e-3, f"{name} up to y {box[3]:.2f}")

        side = ORIENT_PIN_SIDE.get(orient)
        if side == "west":
            front = (box[0] - rules["spine_um"], box[1], box[0], box[3])
        else:
            front = (box[2], box[1], box[2] + rules["spine_um"], box[3])
        clear = front[0] >= die[0] - 1e-3 and front[2] <= die[2] + 1e-3
        clear = clear and not any(overlaps(front, other) for other_name, other in boxes.items() if other_name != name)
        report.check("macro_pins_face_spine", clear, f"{name} pins {side}")
    return boxes


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def check_keepouts(report, targets, components, masters, macro_boxes):
    halo = targets["macros"]["halo_um"]
    intruders = 0
    for name, component in components.items():
        if name in macro_boxes or component["at"] is None:
            continue
        box = instance_box(component, masters)
        for macro in macro_boxes.values():
            grown = (macro[0] - halo, macro[1] - halo, macro[2] + halo, macro[3] + halo)
            if overlaps(box, grown):
                intruders += 1
                break
    report.check("macro_keepout", intruders == 0, f"{intruders} cells within {halo} um of a macro")


def check_pins(report, targets, die, pins, settings):
    rules = targets["pins"]
    wrong_edge = []
    wrong_layer = []
    unplaced = []
    for name, pin in pins.items():
        if pin["special"]:
            continue
        if pin["box"] is None:
            unplaced.append(name)
            continue
        if rules["edge"] == "bottom" and abs(pin["box"][1] - die[1]) > 1e-3:
            wrong_edge.append(name)
        if pin["layer"] not in rules["layers"]:
            wrong_layer.append(name)
    report.check("pins_placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:3]}")
    report.check("pins_edge", not wrong_edge, f"{len(wrong_edge)} off the {rules['edge']} edge {wrong_edge[:3]}")
    report.check("pins_layer", not wrong_layer, f"{len(wrong_layer)} off {rules['layers']} {wrong_layer[:3]}")

    top = layer_number(targets["routing"]["top_signal_layer"])
    supply_top = layer_number(targets["routing"]["top_supply_layer"])
    for key in ("signal_layers", "clock_layers"):
        value = settings.get(key, "")
        highest = layer_number(value.split("-")[-1]) if value else None
        report.check(f"flow_{key}", highest is not None and highest <= top, f"flow routes on {value or 'nothing'}")
    supply_layers = {pin["layer"] for pin in pins.values() if pin["special"] and pin["layer"]}
    report.check("supply_pins", bool(supply_layers) and all(layer_number(layer) <= supply_top for layer in supply_layers),
                 f"supply pins on {sorted(supply_layers)}")


def check_taps(report, targets, components, masters):
    rules = targets["taps"]
    taps = defaultdict(list)
    for component in components.values():
        if component["master"] == rules["master"] and component["at"]:
            width = masters.get(component["master"], {"size": (0.0, 0.0)})["size"][0]
            taps[round(component["at"][1], 3)].append(component["at"][0] + width / 2)
    for row in taps.values():
        row.sort()
    rows = sorted(taps)
    row_height = min((b - a for a, b in zip(rows, rows[1:]) if b - a > 1e-6), default=0.27)
    far = 0
    for component in components.values():
        master = masters.get(component["master"])
        if master is None or component["at"] is None or master["size"][1] > 1.0 or component["master"] == rules["master"]:
            continue
        x = component["at"][0] + master["size"][0] / 2
        y = round(component["at"][1], 3)
        best = None
        for row_y in (y, round(y - row_height, 3), round(y + row_height, 3)):
            row = taps.get(row_y, [])
            index = bisect.bisect_left(row, x)
            for near in row[max(index - 1, 0):index + 1]:
                best = abs(near - x) if best is None else min(best, abs(near - x))
        if best is None or best > rules["distance_um"]:
            far += 1
    report.check("taps", far == 0, f"{far} cells beyond {rules['distance_um']} um of a tap")


def check_scan(report, targets, components, pins, nets, masters):
    rules = targets["scan"]
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net

    def output_pin(inst):
        master = masters.get(components[inst]["master"], {"pins": {}})
        return next((pin for pin, direction in master["pins"].items() if direction == "OUTPUT"), None)

    def loads(net, seen=None):
        seen = seen or set()
        found = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin))
                continue
            master = components.get(inst, {}).get("master", "")
            if re.match(REPEATER, master) and pin == "A":
                out_net = net_of.get((inst, output_pin(inst)))
                if out_net and out_net not in seen:
                    seen.add(out_net)
                    found.extend(loads(out_net, seen))
            elif masters.get(master, {"pins": {}})["pins"].get(pin) != "OUTPUT":
                found.append((inst, pin))
        return found

    flops = {name for name, component in components.items() if component["master"].startswith(rules["flop_prefix"])}
    visited = set()
    for chain in range(rules["chains"]):
        start = f"{rules['scan_in']}[{chain}]"
        end = f"{rules['scan_out']}[{chain}]"
        net = net_of.get(("PIN", start))
        order = []
        fault = None if net else f"no net on {start}"
        latch = None
        while net is not None and fault is None:
            sinks = [sink for sink in loads(net) if sink[1] in ("SI", "D")]
            chain_sinks = [sink for sink in sinks if sink[1] == "SI" or
                           components.get(sink[0], {}).get("master", "").startswith(rules["latch_prefix"])]
            if len(chain_sinks) != 1:
                fault = f"net {net} has {len(chain_sinks)} chain loads"
                break
            inst, pin = chain_sinks[0]
            if pin == "D":
                latch = inst
                break
            if inst in visited:
                fault = f"{inst} sits in two chains"
                break
            visited.add(inst)
            order.append(inst)
            net = net_of.get((inst, "QN"))
        if fault is None and latch is None:
            fault = "no lockup latch"
        if fault is None:
            ends = [sink for sink in loads(net_of.get((latch, "Q"))) if sink[0] == "PIN"]
            if ends != [("PIN", end)]:
                fault = f"latch {latch} does not reach {end}"
        if fault is None and order and rules["first_stage"] in order[-1]:
            fault = f"chain ends on the synchronizer stage {order[-1]}"
        report.check(f"scan_chain_{chain}", fault is None and bool(order),
                     f"{len(order)} flops" + (f", {fault}" if fault else ""))
    missing = len(flops - visited)
    report.check("scan_coverage", missing == 0 and bool(flops), f"{len(visited)} of {len(flops)} scan flops in chains")

    enable_net = net_of.get(("PIN", rules["scan_enable"]))
    enable_loads = [sink for sink in loads(enable_net) if sink[1] == "SE"] if enable_net else []
    widest = 0
    stack = [enable_net] if enable_net else []
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        widest = max(widest, len(nets.get(net, [])) - 1)
        for inst, pin in nets.get(net, []):
            if inst != "PIN" and re.match(REPEATER, components.get(inst, {}).get("master", "")) and pin == "A":
                stack.append(net_of.get((inst, output_pin(inst))))
    gated = sum(1 for sink in enable_loads if sink[0] in flops)
    report.check("scan_enable_reach", gated == len(flops), f"{gated} of {len(flops)} scan enables")
    report.check("scan_enable_tree", 0 < widest <= rules["max_enable_fanout"], f"widest net of the tree has {widest} loads")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--targets", required=True)
    parser.add_argument("--flow", required=True, help="folder of the block's flow scripts")
    args = parser.parse_args()

    with open(args.targets, "rb") as handle:
        targets = tomllib.load(handle)
    masters = read_lef(args.lef)
    die, components, pins, nets = read_def(args.def_file)
    settings = read_flow_settings(args.flow)

    report = Report()
    check_outline(report, targets, die, settings)
    check_utilization(report, targets, die, components, masters, settings)
    macro_boxes = check_macros(report, targets, die, components, masters)
    check_keepouts(report, targets, components, masters, macro_boxes)
    check_pins(report, targets, die, pins, settings)
    check_taps(report, targets, components, masters)
    check_scan(report, targets, components, pins, nets, masters)

    print("\n".join(report.lines))
    if report.faults:
        print(f"FAIL: {len(report.faults)} checks failed: {', '.join(sorted(set(report.faults)))}")
        return 1
    print("PASS: floorplan and scan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
