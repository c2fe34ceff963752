# Netlist of a stage database, without taps and fill

import sys

from openroad import Design, Tech

database, netlist = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/util.tcl; read_tech")
design.readDb(database)

# Rename the nets that carry a port's name without reaching that port, as in flow/final.tcl
block = design.getBlock()
for net in block.getNets():
    port = block.findBTerm(net.getName())
    if port is not None and port.getNet().getName() != net.getName():
        print(f"netlist: renamed net {net.getName()}, which does not reach the port of that name")
        net.rename(net.getName() + "_old")
design.evalTclString(f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {netlist}")
print(f"netlist: wrote {netlist}")
