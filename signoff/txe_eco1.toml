include = "signoff/txe_eco1.limits.toml"
# The patched copy of the frozen sources, which make eco1-source writes
design = "build/eco1/design.json"
# The flat block holds about 90,000 cells and 130,000 fillers, so every tool gets three times its usual time
patience = 3

# The patched RTL synthesized by the released script, and the released database with the ECO applied
[files]
synth = "build/eco1/1_synth.v"
odb = "build/eco1/6_final.odb"
gds = "build/eco1/6_final.gds"

# The release 1.0.1 final database is the start. The fix adds two pclk flops, so the clock tree is not kept,
# and the netlist edit removes the cells of the replaced cones.
[frozen]
start = "build/txe/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline"]
# The netlist edit sweeps the 14 gates and buffers of the replaced cones in the APB slave (flow/eco1_netlist.py,
# build/eco1/netlist_changes.json); no other start cell is moved or removed
except = [
  "_101046_", "_101047_", "_101048_", "_101157_", "_101158_", "_130149_", "_130161_", "_130165_", "_130166_",
  "place12888", "place13142", "place13143", "place13821", "place13822"
]
reason = "functional ECO 1 on the released block: only the APB slave's changed cones, their placement and their routes may change; the excepted cells are the replaced cones' gates, which the edit removes"

# ECO 1's own targets. Timing no worse than the start's margins as release 1.0.1 states them, to 0.1 ps: setup
# +6.0 ps at SS and hold +11.2 ps at FF (run 18: +6.043 and +11.22 ps). The rerouted wires' coupling moves
# untouched paths by hundredths of a picosecond (the first ECO run read +6.032 ps on the same worst path).
[[goal]]
figure = "setup_slack_ns"
min = 0.0060

[[goal]]
figure = "hold_slack_ns"
min = 0.0112

# Size, from the fix: the edit adds 2 flops and 12 gates, and its rewiring puts 99 and 35 loads on two
# drivers, which slew repair splits with about one buffer for every 10 loads (14 at most). Twice that, 56.
[[goal]]
figure = "cells_added"
max = 56

# Nets, from the fix: the 18 rewired and 14 new nets, the nets on the pins of the added and repair cells
# (at most 4 each, 112), and the held nets whose first metal lies on a new cell (at most 2 a cell, 56):
# 200 in all.
[[goal]]
figure = "nets_rerouted"
max = 200

[[mode]]
name = "func"
sdc = ["constraints/txe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txe_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis, and the chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous reset inputs, each synchronized in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["request$*", "acknowledge$*", "rst_active$*", "preset$*"]
reason = "APB request and acknowledge handshake, and each domain's reset status seen by the other"

[[crossing]]
scheme = "qualified"
from = ["request_address*", "request_write$*", "request_write_data*", "request_strobe*", "response_read_data*", "response_error$*"]
reason = "request fields held on pclk while the request is raised, response fields held on clk while the acknowledge is raised"

[[allow]]
what = "unread_input"
names = ["pprot"]
reason = "the APB slave ignores pprot"

[[allow]]
what = "unread_input"
names = [
  "wqe_data[5]", "wqe_data[6]", "wqe_data[7]", "wqe_data[18]", "wqe_data[19]", "wqe_data[20]", "wqe_data[21]",
  "wqe_data[22]", "wqe_data[23]", "wqe_data[24]", "wqe_data[25]", "wqe_data[26]", "wqe_data[27]", "wqe_data[28]",
  "wqe_data[29]", "wqe_data[30]", "wqe_data[31]", "wqe_data[74]", "wqe_data[75]", "wqe_data[76]", "wqe_data[77]",
  "wqe_data[78]", "wqe_data[79]", "wqe_data[85]", "wqe_data[86]", "wqe_data[87]", "wqe_data[88]", "wqe_data[89]",
  "wqe_data[90]", "wqe_data[91]", "wqe_data[92]", "wqe_data[93]", "wqe_data[94]", "wqe_data[95]", "wqe_data[96]",
  "wqe_data[97]", "wqe_data[98]", "wqe_data[99]", "wqe_data[100]", "wqe_data[101]", "wqe_data[102]",
  "wqe_data[103]", "wqe_data[104]", "wqe_data[105]", "wqe_data[106]", "wqe_data[107]", "wqe_data[108]",
  "wqe_data[109]", "wqe_data[110]", "wqe_data[111]", "wqe_data[112]", "wqe_data[113]", "wqe_data[114]",
  "wqe_data[115]", "wqe_data[116]", "wqe_data[117]", "wqe_data[118]", "wqe_data[119]", "wqe_data[120]",
  "wqe_data[121]", "wqe_data[122]", "wqe_data[123]", "wqe_data[124]", "wqe_data[125]", "wqe_data[126]",
  "wqe_data[127]"
]
reason = "work-request bits that neither a gather write nor a send uses, which the engine ignores"

[[coverage.exclude]]
module = "txe_fetch"
text = ["if (~access_force) begin"]
reason = "the gather-list grant serves a forced APB access first and in the same cycle, so a forced access never waits and its wait count is never held at the force value"
