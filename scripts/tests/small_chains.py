# Small stitched netlist and chain descriptions for the scan shift check

import json
import sys
from pathlib import Path

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
CHAINS = 16


def cell_name(chain, position):
    return f"u_chain{chain}.q_reg[{position}]"


def netlist(skip=None):
    # Chain c holds c + 3 cells, chain 15 on pclk, half of chain 0 behind a clock gate
    lines = ["module txe(clk, pclk, rst_n, presetn, scan_en, scan_in, scan_out, data_in);",
             "  input clk;", "  input pclk;", "  input rst_n;", "  input presetn;", "  input scan_en;",
             "  input [15:0] scan_in;", "  output [15:0] scan_out;", "  input data_in;", "  wire gated_clk;", ""]
    lines.append("  ICGx1_ASAP7_75t_R \\u_gate.u_icg  (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clk));")
    chains = []
    for chain in range(CHAINS):
        length = chain + 3
        clock = "pclk" if chain == 15 else "clk"
        names = []
        previous = f"scan_in[{chain}]"
        for position in range(length):
            name = cell_name(chain, position)
            names.append(name)
            flavour = "L" if position % 3 == 1 else "R"
            net = f"q_{chain}_{position}"
            lines.append(f"  wire {net};")
            source = previous
            if skip == (chain, position):
                source = f"q_{chain}_{position - 2}"
            cell_clock = "gated_clk" if chain == 0 and position >= 1 else clock
            lines.append(f"  SDFHx1_ASAP7_75t_{flavour} \\{name}  (.CLK({cell_clock}), .D(data_in), .SE(scan_en),"
                         f" .SI({source}), .QN({net}));")
            # Put a buffer on every third link, as hold repair does
            if position % 3 == 2:
                lines.append(f"  wire {net}_buffered;")
                lines.append(f"  BUFx2_ASAP7_75t_R buffer_{chain}_{position} (.A({net}), .Y({net}_buffered));")
                net = f"{net}_buffered"
            previous = net
        lines.append(f"  BUFx2_ASAP7_75t_L out_buffer_{chain} (.A({previous}), .Y(scan_out[{chain}]));")
        lines.append("")
        chains.append({"name": f"chain_{chain}", "clock": clock, "scan_in": f"scan_in[{chain}]",
                       "scan_out": f"scan_out[{chain}]", "cells": names})
    lines.append("endmodule")
    return "\n".join(lines) + "\n", chains


text, chains = netlist()
(out / "small.v").write_text(text)
(out / "small_chains.json").write_text(json.dumps({"chains": chains}, indent=1) + "\n")

# Two neighbouring cells of chain 3 swapped in the description
swapped = json.loads(json.dumps(chains))
cells = swapped[3]["cells"]
cells[1], cells[2] = cells[2], cells[1]
(out / "small_chains_swapped.json").write_text(json.dumps({"chains": swapped}, indent=1) + "\n")

# The SI of cell 3 of chain 5 taken from cell 1, so that cell 2 drops out of the chain
text, _ = netlist(skip=(5, 3))
(out / "small_si_moved.v").write_text(text)
print(f"small_chains: wrote {out}/small.v, small_si_moved.v and the chain descriptions")
