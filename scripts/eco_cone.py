#!/usr/bin/env python3
# ============================================================================
# eco_cone.py  Changed registers' fan-in cones as a netlist patch
# ============================================================================
"""Write the layout commands that bring the fan-in cones of the changed
registers from a resynthesized netlist into a routed database.

A cone ends at register and latch outputs, which keep their names from one
synthesis to the next. Any other end (a port, a macro, a tie) stops the run,
since the routed database names it differently. The patch gives every copied
gate and net a new name, so the old logic stays until it is swept.
"""

import argparse
import collections
import gzip
import re
import sys


# ----------------------------------------------------------------------------
# Liberty pin directions
# ----------------------------------------------------------------------------
def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    cell = None
    pin = None
    with opener(path, "rt") as liberty:
        for line in liberty:
            match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                cell = cells.setdefault(match.group(1), {"pins": {}, "state": False})
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and pin is not None:
                cell["pins"][pin] = match.group(1)
                continue
            if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line) or \
               re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                cell["state"] = True
            if re.match(r"\s*is_macro_cell\s*:\s*true", line):
                cell["state"] = True


# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------
NAME = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, module):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
    if not start:
        sys.exit(f"eco_cone: no module {module} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    if re.search(r"\bassign\b", body):
        sys.exit(f"eco_cone: {path} has assign statements, which this script does not follow")
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement) or statement.startswith("("):
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+" + NAME + r"\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            sys.exit(f"eco_cone: unparsed statement in {path}: {statement[:120]}")
        master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(" + NAME[1:-1] + r"|1'b[01])?\s*\)", connections):
            if net:
                pins[pin] = clean(net)
        instances[name] = (master, pins)
    return instances


# ----------------------------------------------------------------------------
# Cone trace
# ----------------------------------------------------------------------------
def trace(instances, cells, registers):
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in cells:
            sys.exit(f"eco_cone: no Liberty cell {master} (instance {name})")
        for pin, net in pins.items():
            if cells[master]["pins"].get(pin) == "output":
                drivers[net] = (name, pin)

    cone = collections.OrderedDict()
    ends = {}
    roots = []
    for register, pin in registers:
        if register not in instances:
            sys.exit(f"eco_cone: no register {register} in the new netlist")
        master, pins = instances[register]
        if not cells[master]["state"]:
            sys.exit(f"eco_cone: {register} is no register")
        roots.append((register, pin, pins[pin]))

    pending = [net for _, _, net in roots]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("1'b"):
            sys.exit(f"eco_cone: the cone reads the constant {net}")
        if net not in drivers:
            sys.exit(f"eco_cone: the cone reaches {net}, which no cell drives (a port)")
        name, pin = drivers[net]
        master, pins = instances[name]
        if cells[master]["state"]:
            ends[net] = (name, pin)
            continue
        cone[name] = (master, pins)
        for input_pin, input_net in pins.items():
            if cells[master]["pins"].get(input_pin) == "input":
                pending.append(input_net)
    return cone, ends, roots


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def write_patch(out, cone, ends, roots, prefix):
    net_names = dict.fromkeys(ends)
    for name, (master, pins) in cone.items():
        for net in pins.values():
            if net not in net_names:
                net_names[net] = f"{prefix}net_{len(net_names) - len(ends)}"
    cell_names = {name: f"{prefix}cell_{index}" for index, name in enumerate(cone)}

    def end_of(net):
        if net_names[net]:
            return f"{{net {net_names[net]}}}"
        register, pin = ends[net]
        return f"{{pin {{{register}}} {pin}}}"

    out.write("# Generated by scripts/eco_cone.py from the resynthesized netlist\n")
    out.write("set cone_nets {\n")
    for new_name in net_names.values():
        if new_name:
            out.write(f"    {new_name}\n")
    out.write("}\n\nset cone_cells {\n")
    for name, (master, pins) in cone.items():
        connections = " ".join(f"{pin} {end_of(net)}" for pin, net in sorted(pins.items()))
        out.write(f"    {{{cell_names[name]} {master} {{{connections}}}}}\n")
    out.write("}\n\nset cone_roots {\n")
    for register, pin, net in roots:
        out.write(f"    {{{{{register}}} {pin} {end_of(net)}}}\n")
    out.write("}\n")
    return len(cone)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--registers", required=True, help="file of REGISTER PIN lines")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)

    registers = []
    with open(arguments.registers) as listing:
        for line in listing:
            line = line.split("#")[0].strip()
            if line:
                register, pin = line.rsplit(None, 1)
                registers.append((register, pin))
    if not registers:
        sys.exit("eco_cone: no changed register listed")

    instances = read_netlist(arguments.netlist, arguments.top)
    cone, ends, roots = trace(instances, cells, registers)
    with open(arguments.patch, "w") as out:
        count = write_patch(out, cone, ends, roots, arguments.prefix)

    masters = collections.Counter(master for master, _ in cone.values())
    internal = set()
    for master, pins in cone.values():
        internal.update(net for net in pins.values() if net not in ends)
    with open(arguments.report, "w") as report:
        report.write(f"registers        {len(roots)}\n")
        report.write(f"cone_cells       {count}\n")
        report.write(f"cone_nets        {len(internal)}\n")
        report.write(f"register_ends    {len(ends)}\n")
        for register, pin, _ in roots:
            report.write(f"changed          {register}/{pin}\n")
        for net, (end, pin) in sorted(ends.items(), key=lambda item: item[1]):
            report.write(f"end              {end}/{pin}\n")
        for master, number in sorted(masters.items()):
            report.write(f"master           {master} {number}\n")
    print(f"eco_cone: {count} cells, {len(internal)} nets, {len(ends)} register ends")


if __name__ == "__main__":
    main()
