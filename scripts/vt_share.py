#!/usr/bin/env python3
# ============================================================================
# vt_share.py  Threshold flavor share of a netlist's standard cells
# ============================================================================

import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 32.0
CELL = re.compile(r"^\s*\\?(\w+)_ASAP7_75t_(L|R|SL)\s+\S+\s*\(", re.MULTILINE)
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    counts = Counter(NAMES[flavor] for _, flavor in CELL.findall(text))
    total = sum(counts.values())
    if total == 0:
        print(f"{args.netlist}: no standard cells found")
        return 1

    print(f"{'flavor':<8} {'cells':>8} {'share_pct':>10}")
    for name in ("LVT", "RVT", "SLVT"):
        print(f"{name:<8} {counts[name]:>8} {100.0 * counts[name] / total:>10.1f}")
    print(f"{'total':<8} {total:>8}")

    share = 100.0 * counts["SLVT"] / total
    if share > args.limit:
        print(f"FAIL: SLVT share {share:.1f}% is over {args.limit:.0f}%")
        return 1
    print(f"PASS: SLVT share {share:.1f}% within {args.limit:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
