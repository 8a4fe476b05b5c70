#!/usr/bin/env python3
"""Deliberate test fault: move the abstract's pin apb_paddr[0] 4 um east along the north edge."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
block = re.search(r"(^\s*PIN apb_paddr\[0\]\s*\n.*?^\s*END apb_paddr\[0\]\s*$)", text, re.M | re.S)
if not block:
    sys.exit("pin_table_fault: no pin apb_paddr[0] in the abstract")


def moved(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(1).split())
    return f"RECT  {x1 + 4:.3f} {y1:.3f} {x2 + 4:.3f} {y2:.3f} ;"


changed = re.sub(r"RECT\s+([0-9.\s]+?)\s*;", moved, block.group(1))
open(target, "w").write(text.replace(block.group(1), changed))
print(f"pin_table_fault: {target} has apb_paddr[0] moved 4 um east")
