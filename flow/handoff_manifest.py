#!/usr/bin/env python3
"""Manifest of the hand-off views: every file, what made it and its sha256."""

import csv
import hashlib
import pathlib
import re
import sys

handoff = pathlib.Path(sys.argv[1])
build = sys.argv[2]

# File name patterns, with the command and the database that made each view
origins = [
    (r"(?P<level>\w+)/(?P=level)\.gds",
     "klayout -zz -r flow/stream_gds.py (make {level}-final), copied",
     "{build}/{level}/final.gds, streamed from final.def with the kit's cell GDS"),
    (r"(?P<level>\w+)/(?P=level)\.lef",
     "openroad flow/handoff_layout.tcl: write_abstract_lef -bloat_occupied_layers",
     "{build}/{level}/final.odb"),
    (r"(?P<level>\w+)/(?P=level)_pg\.v",
     "openroad flow/handoff_layout.tcl: write_verilog -include_pwr_gnd",
     "{build}/{level}/final.odb"),
    (r"(?P<level>\w+)/(?P=level)\.v",
     "openroad flow/handoff_layout.tcl: write_verilog, fillers and tap cells left out",
     "{build}/{level}/final.odb"),
    (r"(?P<level>\w+)/(?P=level)\.spef",
     "openroad flow/final.tcl: extract_parasitics, write_spef (make {level}-final), copied",
     "{build}/{level}/final.spef, extracted from final.odb with the kit's rcx_patterns.rules"),
    (r"(?P<level>\w+)/(?P=level)_(?P<mode>func|shift)\.sdc",
     "MODE={mode} openroad flow/handoff_sdc.tcl: read_sdc constraints/{level}.{mode}.sdc, write_sdc",
     "{build}/{level}/final.odb, {build}/{level}/final.spef"),
    (r"(?P<level>\w+)/(?P=level)_(?P<mode>func|shift)_(?P<corner>slow|fast)\.lib",
     "MODE={mode} CORNER={corner} openroad flow/handoff_model.tcl: write_timing_model;"
     " flow/handoff_model_check.sh: tables fitted to the graded netlist and checked",
     "{build}/{level}/final.odb, {build}/{level}/final.spef, {build}/{level}/final.v, constraints/{level}.{mode}.sdc,"
     " constraints/grade.sdc"),
    (r"integration\.rst",
     "cp doc/integration.rst",
     "the checkout"),
]

writer = csv.writer(sys.stdout, lineterminator="\n")
writer.writerow(["file", "bytes", "sha256", "command", "source"])
unknown = []
for path in sorted(handoff.rglob("*")):
    name = path.relative_to(handoff).as_posix()
    if path.is_dir() or name == "manifest.csv":
        continue
    for pattern, command, source in origins:
        match = re.fullmatch(pattern, name)
        if match:
            break
    else:
        unknown.append(name)
        continue
    fields = dict(match.groupdict(), build=build)
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    writer.writerow([name, path.stat().st_size, digest.hexdigest(), command.format(**fields), source.format(**fields)])

# A file that no pattern names would go out without its origin
for name in unknown:
    print(f"FAIL {handoff / name}: not a hand-off view", file=sys.stderr)
sys.exit(1 if unknown else 0)
