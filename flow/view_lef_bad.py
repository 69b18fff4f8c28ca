#!/usr/bin/env python3
"""Write a bad copy of the abstract: bin_tvalid five tracks up, apb_psel on Metal5."""

import re
import sys

text = open(sys.argv[1]).read()
pin = re.search(r"^  PIN bin_tvalid\n.*?^  END bin_tvalid\n", text, re.M | re.S)
rect = re.search(r"RECT (\S+) (\S+) (\S+) (\S+) ;", pin.group(0))
x0, y0, x1, y1 = (float(value) for value in rect.groups())
moved = pin.group(0).replace(rect.group(0), f"RECT {x0:g} {y0 + 4.2:g} {x1:g} {y1 + 4.2:g} ;")
text = text.replace(pin.group(0), moved)
text, count = re.subn(r"(^  PIN apb_psel\n(?:.*\n)*?\s*LAYER )Metal4", r"\1Metal5", text, count=1, flags=re.M)
if count != 1:
    sys.exit("no apb_psel on Metal4 in the abstract")
open(sys.argv[2], "w").write(text)
