# ============================================================================
# check_handoff_names.py  Cell and file names of a hand-off folder
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as kdb

LEVELS = ["sab_top", "sab_slice"]

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--suffix", default="")
parser.add_argument("--corners", default="SS TT FF")
args = parser.parse_args()

names = {level: level + args.suffix for level in LEVELS}
top, slice_ = names["sab_top"], names["sab_slice"]
failures = []
rows = []


def fail(text):
    failures.append(text)


def read_text(path):
    with open(path, encoding="latin-1") as channel:
        return channel.read()


# ----------------------------------------------------------------------------
# Views expected in the folder
# ----------------------------------------------------------------------------
expected = {}
for level, name in names.items():
    for extension in [".gds", ".lef", ".v", ".spef", ".sdc"]:
        expected[name + extension] = name
    for corner in args.corners.split():
        expected[f"{name}_{corner}.lib"] = name
        expected[f"{name}_shift_{corner}.lib"] = name
expected[f"{top}.view.sdc"] = top

if not os.path.isdir(args.folder):
    print(f"FAIL: hand-off names: no folder {args.folder}")
    sys.exit(1)
present = sorted(os.listdir(args.folder))
for file_name in present:
    if file_name not in expected and not file_name.endswith(".log"):
        fail(f"file {file_name} is no view of {top} or {slice_}")
for file_name in sorted(expected):
    path = os.path.join(args.folder, file_name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"no view {file_name}")


# ----------------------------------------------------------------------------
# Names in each format
# ----------------------------------------------------------------------------
def compare(file_name, kind, found, wanted):
    """Names of one kind found in a view against the names it must hold."""
    rows.append((file_name, kind, " ".join(sorted(found)) or "-"))
    for name in sorted(set(found) - set(wanted)):
        fail(f"{file_name} names {kind} {name} instead of {' or '.join(sorted(wanted)) or 'none'}")
    for name in sorted(set(wanted) - set(found)):
        fail(f"{file_name} has no {kind} {name}")


def design_names(found):
    return {name for name in found if name.startswith("sab_")}


def stray_names(file_name, text):
    """Names of the design anywhere in a text view that no rule reads."""
    stray = {name for name in re.findall(r"\bsab_\w+", text) if not name.startswith((top, slice_))}
    for name in sorted(stray):
        fail(f"{file_name} holds {name}, not {top} or {slice_}")


def check_gds(file_name, path, name):
    layout = kdb.Layout()
    layout.read(path)
    compare(file_name, "top cell", {cell.name for cell in layout.top_cells()}, {name})
    wanted = {top, slice_} if name == top else {slice_}
    compare(file_name, "cell", design_names(cell.name for cell in layout.each_cell()), wanted)


def check_lef(file_name, path, name):
    text = read_text(path)
    compare(file_name, "MACRO", set(re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)), {name})
    found = set(re.findall(r"^\s*(?:FOREIGN|END)\s+(sab_\w+)", text, re.M))
    compare(file_name, "FOREIGN and END", found, {name})
    stray_names(file_name, text)


def check_lib(file_name, path, name):
    text = read_text(path)
    library = os.path.splitext(file_name)[0]
    compare(file_name, "library", set(re.findall(r'^\s*library\s*\(\s*"?([^")\s]+)', text, re.M)), {library})
    compare(file_name, "cell", set(re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)', text, re.M)), {name})
    stray_names(file_name, text)


def check_verilog(file_name, path, name):
    text = read_text(path)
    compare(file_name, "module", set(re.findall(r"^\s*module\s+([^\s(;]+)", text, re.M)), {name})
    masters = design_names(re.findall(r"^\s*(\S+)\s+\S+\s*\(", text, re.M))
    compare(file_name, "master", masters, {slice_} if name == top else set())
    stray_names(file_name, text)


def check_spef(file_name, path, name):
    text = read_text(path)
    compare(file_name, "*DESIGN", set(re.findall(r'^\*DESIGN\s+"?([^"\s]+)', text, re.M)), {name})
    masters = design_names(re.findall(r"\*D\s+(\S+)", text))
    compare(file_name, "*D master", masters, {slice_} if name == top else set())
    stray_names(file_name, text)


readers = {".gds": check_gds, ".lef": check_lef, ".lib": check_lib, ".v": check_verilog, ".spef": check_spef}
for file_name in sorted(expected):
    path = os.path.join(args.folder, file_name)
    if not os.path.isfile(path):
        continue
    extension = os.path.splitext(file_name)[1]
    if extension == ".sdc":
        rows.append((file_name, "constraints", "no cell names"))
        continue
    readers[extension](file_name, path, expected[file_name])

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
print(f"hand-off names in {args.folder}, cells {top} and {slice_}")
print(f"{'view':30s} {'names':16s} found")
for file_name, kind, found in rows:
    print(f"{file_name:30s} {kind:16s} {found}")
print("")
if failures:
    print(f"FAIL: hand-off names: {', '.join(failures)}")
    sys.exit(1)
print(f"PASS: hand-off names: {len(expected)} views, every cell and file named {top} or {slice_}")
