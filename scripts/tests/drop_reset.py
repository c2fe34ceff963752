# RTL copy with the reset of the slice output valid removed

import shutil
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)

path = target / "txe_slice.sv"
text = path.read_text()
kept = """    if (reset) begin
      out_valid <= 1'b0;
    end else if (advance) begin"""
if kept not in text:
    sys.exit(f"drop_reset: the out_valid reset is not in {path}")
path.write_text(text.replace(kept, "    if (advance) begin"))
print(f"drop_reset: wrote {target} with out_valid of txe_slice left without reset")
