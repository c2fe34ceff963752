# ASAP7 cell models for gate simulation

import re
from pathlib import Path

STORAGE_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)
PRIMITIVE = re.compile(r"^\s*primitive\b.*?^\s*endprimitive\b", re.S | re.M)


# Copy the kit's RVT models into work, and return the files to compile.
# Every flop and latch output gets a small delay, because the kit's models have none and a flop behind a
# deeper clock buffer chain would otherwise take its neighbour's new value in the same time step.
# The kit has no LVT models, so the RVT ones are copied again under the _L names, without the primitives.
def prepare(cells, work, clock_to_q_ns=0.05):
    cells = Path(cells)
    work = Path(work)
    sources = sorted(cells.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        raise FileNotFoundError(f"no asap7sc7p5t_*_RVT_*.v models in {cells}")
    work.mkdir(parents=True, exist_ok=True)
    regular = []
    low = []
    for path in sources:
        text = STORAGE_OUTPUT.sub(rf"\1buf #({clock_to_q_ns}) (\2, \3);", path.read_text())
        regular.append(text)
        low.append(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", PRIMITIVE.sub("", text)))
    regular_path = work / "cells_rvt.v"
    low_path = work / "cells_lvt.v"
    regular_path.write_text("\n".join(regular))
    low_path.write_text("\n".join(low))
    return [regular_path, low_path]
