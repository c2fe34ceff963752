# Timing model with one clock-to-output arc moved and one setup arc removed

import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
text = Path(source).read_text()


def pin_block(name):
    start = text.index(f'pin("{name}")')
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return start, index + 1
    raise ValueError(f"no end to pin {name}")


# Delay tx_valid by 20 ps at every load
start, end = pin_block("tx_valid")
block = text[start:end]
rise = block.index("cell_rise")
values = re.compile(r'values\("([^"]+)"\)')
found = values.search(block, rise)
later = ",".join(f"{float(value) + 20:.5f}" for value in found.group(1).split(","))
block = block[:found.start(1)] + later + block[found.end(1):]
text = text[:start] + block + text[end:]

# Drop the setup arc of wqe_valid
start, end = pin_block("wqe_valid")
block = text[start:end]
setup = block.index("timing_type : setup_rising")
opening = block.rindex("timing()", 0, setup)
depth = 0
for index in range(block.index("{", opening), len(block)):
    depth += {"{": 1, "}": -1}.get(block[index], 0)
    if depth == 0:
        block = block[:opening] + block[index + 1:]
        break
text = text[:start] + block + text[end:]
Path(target).write_text(text)
print(f"shift_arc: wrote {target} with tx_valid 20 ps later and no setup arc on wqe_valid")
