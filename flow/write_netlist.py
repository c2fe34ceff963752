# Netlist of a stage database, without taps and fill

import sys

from openroad import Design, Tech

database, netlist = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/util.tcl; read_tech")
design.readDb(database)
design.evalTclString(f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {netlist}")
print(f"netlist: wrote {netlist}")
