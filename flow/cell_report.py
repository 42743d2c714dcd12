#!/usr/bin/env python3
"""Cell counts of a synthesized level by RTL module, from Yosys's JSON netlist."""

import collections
import json
import sys


def main():
    with open(sys.argv[1]) as handle:
        netlist = json.load(handle)
    top = next(name for name, module in netlist["modules"].items()
               if module.get("attributes", {}).get("top"))
    cells = netlist["modules"][top]["cells"]

    counts = collections.defaultdict(collections.Counter)
    for cell in cells.values():
        module = cell["attributes"].get("rxeq_module", top)
        kind = cell["type"]
        if kind.startswith("DFF"):
            group = "flops"
        elif kind.startswith("ICG"):
            group = "gates"
        elif kind.startswith("fake") or kind == "rxeq_channel":
            group = "macros"
        else:
            group = "logic"
        counts[module][group] += 1

    print("%-26s %8s %8s %8s %8s %8s" % ("module", "cells", "logic", "flops", "gates", "macros"))
    total = collections.Counter()
    for module in sorted(counts, key=lambda name: -sum(counts[name].values())):
        row = counts[module]
        total.update(row)
        print("%-26s %8d %8d %8d %8d %8d" % (module, sum(row.values()), row["logic"],
                                              row["flops"], row["gates"], row["macros"]))
    print("%-26s %8d %8d %8d %8d %8d" % ("total", sum(total.values()), total["logic"],
                                          total["flops"], total["gates"], total["macros"]))


if __name__ == "__main__":
    main()
