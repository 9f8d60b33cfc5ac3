#!/usr/bin/env python3
# ============================================================================
# gds_prefix.py : partition GDS copy with its own cell names
# ============================================================================

# The top's GDS merge joins cells by name. The pipe's layout and the top's
# both name their generated vias after the via definitions (VIA_VIA45_1_2_58_58
# and the like), with different shapes under the same name, and the merge
# kept only one of each (an LVS short and 57,147 DRC markers in the B0 top,
# run top-b0-so1). In this copy the partition's via cells take its name as
# a prefix. Its standard cells keep their names, which they share with the
# kit's own: renamed as well, they left the sign-off deck's windows without
# the pipes' tap cells, and the latch-up rule failed there (run top-a0-so5).

import argparse
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--top", required=True)
parser.add_argument("--rename", default="VIA_.*")
arguments = parser.parse_args()

layout = kdb.Layout()
layout.read(arguments.source)
tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    sys.exit(f"gds_prefix: {arguments.source} has top cells {tops}, expected {arguments.top}")

rename = re.compile(arguments.rename)
renamed = 0
for cell in layout.each_cell():
    if cell.name == arguments.top or not rename.fullmatch(cell.name):
        continue
    cell.name = f"{arguments.top}_{cell.name}"
    renamed += 1

names = [cell.name for cell in layout.each_cell()]
if len(set(names)) != len(names):
    sys.exit("gds_prefix: the renamed cells collide")

layout.write(arguments.target)
print(f"gds_prefix: {renamed} of {len(names)} cells renamed in {arguments.target}")
