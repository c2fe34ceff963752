# Gate netlist copy with one register holding its value through reset

import re
import sys
from pathlib import Path

source, target, register = sys.argv[1:4]
text = Path(source).read_text()

# Find the flop that synthesis named after the register
name = r"\\" + re.escape(register) + r"\$\S*"
found = re.search(r"((?:DFFHQN|SDFH)x\d_ASAP7_75t_[RL]\s+" + name + r"\s*\()(.*?)(\);)", text, re.S)
if not found:
    sys.exit(f"hold_flop: no DFFHQN or SDFH flop for {register} in {source}")

# Feed the flop its own output through an inverter, so that it keeps its start value
pins = found.group(2)
output = re.search(r"\.QN\(\s*([^()]*?)\s*\)", pins).group(1)
held = re.sub(r"\.D\(\s*[^()]*?\s*\)", ".D(hold_flop_d)", pins)
cell = found.group(1) + held + found.group(3)
inverter = f"wire hold_flop_d;\n  INVx1_ASAP7_75t_R hold_flop_inverter (.A({output}), .Y(hold_flop_d));\n  "
Path(target).write_text(text[:found.start()] + inverter + cell + text[found.end():])
print(f"hold_flop: wrote {target} with the {register} flop holding its value")
