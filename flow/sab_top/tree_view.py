#!/usr/bin/env python3
# ============================================================================
# tree_view.py  Slice timing view with its mean clock latency
# ============================================================================
"""Copy a block's Liberty view, giving its clock tree path the mean latency.

The tree builder balances a block's clock pin by the block's clock tree
path, which the model writes as its latest register. The copy holds the
mean register latency in every entry of both the min and max tables, so
that the top's flops come out level with the mean of the slice's registers.
"""

import re
import sys


def main():
    source, latency_file, target = sys.argv[1:4]
    with open(latency_file) as handle:
        latency = float(handle.read().split()[0])
    with open(source) as handle:
        text = handle.read()

    arc = re.compile(r"timing_type : (min|max)_clock_tree_path;(.*?)\n      \}", re.S)
    values = re.compile(r'values\("([^"]*)"\)')

    def level(match):
        def replace(table):
            count = len(table.group(1).split(","))
            return 'values("%s")' % ",".join(["%.2f" % latency] * count)
        return values.sub(replace, match.group(0))

    text, count = arc.subn(level, text)
    if count == 0:
        sys.exit("tree_view: no clock tree path in %s" % source)
    with open(target, "w") as handle:
        handle.write(text)
    print("tree_view: %d clock tree path arcs set to %.1f ps" % (count, latency))


if __name__ == "__main__":
    main()
