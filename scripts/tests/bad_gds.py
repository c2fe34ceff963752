# Small GDS and DEF pairs for the GDS check

import sys
from pathlib import Path

import klayout.db as kdb

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)


def layout(undefined, empty):
    # A top cell with one drawn cell, an SRAM without a view, and the planted faults
    result = kdb.Layout()
    result.dbu = 0.001
    top = result.create_cell("txe")
    drawn = result.create_cell("INVx1_ASAP7_75t_R")
    drawn.shapes(result.layer(1, 0)).insert(kdb.Box(0, 0, 216, 270))
    sram = result.create_cell("fakeram_256x128")
    sram.ghost_cell = True
    cells = [drawn, sram]
    for name in undefined:
        cell = result.create_cell(name)
        cell.ghost_cell = True
        cells.append(cell)
    for name in empty:
        cells.append(result.create_cell(name))
    for index, cell in enumerate(cells):
        top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(index * 1000, 0)))
    return result


def def_text(masters):
    lines = ["VERSION 5.8 ;", "DESIGN txe ;", "UNITS DISTANCE MICRONS 1000 ;", f"COMPONENTS {len(masters)} ;"]
    lines += [f"    - cell{index} {master} + PLACED ( {index * 1000} 0 ) N ;" for index, master in enumerate(masters)]
    lines += ["END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


layout([], []).write(str(out / "good.gds"))
(out / "good.def").write_text(def_text(["INVx1_ASAP7_75t_R", "fakeram_256x128"]))

# An undefined buffer, an empty flop, and a NAND gate that the DEF places and the GDS leaves out
layout(["BUFx2_ASAP7_75t_R"], ["DFFHQNx1_ASAP7_75t_R"]).write(str(out / "bad.gds"))
(out / "bad.def").write_text(def_text(["INVx1_ASAP7_75t_R", "fakeram_256x128", "BUFx2_ASAP7_75t_R",
                                       "DFFHQNx1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R"]))
print(f"bad_gds: wrote {out}/good.gds, bad.gds and their DEFs")
