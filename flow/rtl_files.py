#!/usr/bin/env python3
# RTL file list

import json
import sys
from pathlib import Path

# Take the list from design.json once it exists, else every SystemVerilog file under rtl/
design = Path("design.json")
if design.is_file():
    files = json.loads(design.read_text())["files"]
else:
    files = sorted(str(path) for path in Path("rtl").glob("*.sv"))
print(" ".join(files))
sys.exit(0 if files else 1)
