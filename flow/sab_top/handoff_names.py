# ============================================================================
# handoff_names.py  Derivative's suffix on the hand-off's cell names
# ============================================================================

import os
import re
import sys

import pya

# ----------------------------------------------------------------------------
# Settings from the command line
# ----------------------------------------------------------------------------
folder = globals()["folder"]
suffix = globals()["suffix"]
levels = ["sab_top", "sab_slice"]
names = {level: level + suffix for level in levels}
old = "|".join(levels)

if not re.fullmatch(r"_\w+", suffix):
    sys.exit(f"FAIL: hand-off names: suffix '{suffix}' is not a name part")

# Name patterns by format
# Each pattern's second group is the cell name. Liberty library names are
# set from the file name instead.
patterns = {
    ".lef": [re.compile(rf"^(\s*(?:MACRO|FOREIGN|END)\s+)({old})(?=[\s;]|$)", re.M)],
    ".lib": [re.compile(rf'^(\s*cell\s*\(\s*"?)({old})(?="?\s*\))', re.M)],
    ".v": [re.compile(rf"^(\s*module\s+)({old})(?=[\s(;])", re.M),
           re.compile(rf"^(\s*)({old})(?=\s+\S+\s*\()", re.M)],
    ".spef": [re.compile(rf'^(\*DESIGN\s+"?)({old})(?="?\s*$)', re.M),
              re.compile(rf"(\*D\s+)({old})(?=\s|$)", re.M)],
}
library_line = re.compile(r"^(\s*library\s*\(\s*\"?)([^\")\s]+)(\"?\s*\))", re.M)


def read_text(path):
    with open(path, encoding="latin-1", newline="") as channel:
        return channel.read()


def write_text(path, text):
    with open(path + ".part", "w", encoding="latin-1", newline="") as channel:
        channel.write(text)
    os.replace(path + ".part", path)


# ----------------------------------------------------------------------------
# Text views
# ----------------------------------------------------------------------------
def rename_text(path, extension):
    text = read_text(path)
    count = 0
    for pattern in patterns[extension]:
        text, done = pattern.subn(lambda match: match.group(1) + names[match.group(2)], text)
        count += done

    # The library takes the file's name, as the timing model writer gives it.
    if extension == ".lib":
        library = os.path.splitext(os.path.basename(path))[0]
        match = library_line.search(text)
        if not match:
            sys.exit(f"FAIL: hand-off names: {path} has no library line")
        if match.group(2) != library:
            text = text[:match.start(2)] + library + text[match.end(2):]
            count += 1

    if count:
        write_text(path, text)
    return count


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
def rename_gds(path):
    layout = pya.Layout()
    layout.read(path)
    cells = layout.cells()
    count = 0
    for level in levels:
        if not layout.has_cell(level):
            continue
        if layout.has_cell(names[level]):
            sys.exit(f"FAIL: hand-off names: {path} holds both {level} and {names[level]}")
        layout.cell(level).name = names[level]
        count += 1
    if count:
        options = pya.SaveLayoutOptions()
        options.format = "GDS2"
        layout.write(path + ".part", options)
        check = pya.Layout()
        check.read(path + ".part")
        if check.cells() != cells:
            sys.exit(f"FAIL: hand-off names: {path} written with {check.cells()} cells, read with {cells}")
        os.replace(path + ".part", path)
    return count


# ----------------------------------------------------------------------------
# Every view of the folder
# ----------------------------------------------------------------------------
renamed = 0
for file_name in sorted(os.listdir(folder)):
    if not file_name.startswith(tuple(names.values())):
        continue
    path = os.path.join(folder, file_name)
    extension = os.path.splitext(file_name)[1]
    if extension == ".gds":
        count = rename_gds(path)
    elif extension in patterns:
        count = rename_text(path, extension)
    elif extension == ".sdc":
        continue
    else:
        sys.exit(f"FAIL: hand-off names: no rule for {file_name}")
    print(f"{file_name:28s} {count:6d} names")
    renamed += count

print(f"hand-off names: {renamed} names given the suffix {suffix}")
