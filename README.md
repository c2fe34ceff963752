# TXE send engine

The TXE block is the InfiniBand send engine of an NDR host channel adapter, for one 400 Gb/s 4x port. It takes work requests for 256 queue pairs, reads the payload from host memory, and sends RC and UC SEND packets with LRH, GRH, BTH, ICRC and VCRC at one 64-byte beat per cycle. It is one flat level, `txe`, on ASAP7 with RVT and LVT cells only (no SLVT), at 850 MHz, with 18 SRAM macros.

![Routed layout of run 12: SRAM macros (purple, pins red), standard cells in the band and strips, clock tree (magenta)](runs/txe_layout.png)

The design is not signed off. Run 12 (`runs/12_closure.rst`) took the frozen RTL from synthesis to GDS and a whole sign-off run with `make signoff`: the flow stages at commit `6b9e8b1`, the final stage, sign-off, hand-off views and own checks at commit `b009b59` plus the commit that records them. The verdict is SIGNOFF FAIL, only on items that stand in `signoff/pending` (setup at SS, clock-pin slew, data slew) and on pending rows of run 9 that now pass (rtl, routing, drc, lvs), which this commit removes.

## RTL freeze

The RTL is frozen at commit `9db40dd`: nothing under `rtl/` has changed since. From here on an RTL change needs a reason from a report, a review or a failing test. Synthesis changed after freeze (`runs/10_rtl_check.rst`), so the sign-off `rtl` check passes.

## Targets and results

Figures are from run 12 (`runs/signoff_report.txt`, `runs/signoff.csv`, `runs/own_checks.txt`, `runs/12_port_slack_ss.txt`) unless the row says otherwise.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, SS, func | no violation | -30.2 ps, 40 endpoints (TT +159 ps, FF +241 ps; shift +595 ps) | sign-off `slack` |
| Hold, SS, TT, FF, both modes | no violation | +15.1 ps, +10.4 ps, +0.8 ps | sign-off `slack` |
| West inputs, 530 ps budget | no violation | setup +69.5 ps (dma_req_ready), hold +47.7 ps at SS | `scripts/port_slack` |
| West outputs, 530 ps | no violation | setup +280.5 ps, hold +132.3 ps at SS | `scripts/port_slack` |
| East packets out, 590 ps | no violation | setup +272.1 ps, hold +134.3 ps at SS | `scripts/port_slack` |
| East `tx_ready` in, 590 ps | no violation | setup -7.4 ps at SS | `scripts/port_slack` |
| East credit updates in, 470 ps | no violation | setup +233.5 ps, hold +56.3 ps at SS | `scripts/port_slack` |
| South APB, 4 ns in and out | no violation | +5,359 ps in, +5,742 ps out at SS | `scripts/port_slack` |
| Port registers within 58.8 ps of the mean arrival | every corner | 30.6 ps (sign-off); -22.6 ps worst in `scripts/check_layout.py` | sign-off `clocks`, own check |
| Clock-pin slew at TT | 60 ps | 124.6 ps, 100 of 12,826 pins over | sign-off `clocks` |
| Slew, capacitance, fanout | no violation | 97 pins over the slew limit at SS | sign-off `electrical` |
| Routing, DRC, LVS | no marker, no short | 0 router violations, 0 deck violations, LVS clean | sign-off `routing`, `drc`, `lvs` |
| Final netlist against the RTL | equal | equal (`rtl` and `equiv`) | sign-off |
| SLVT instances | 0 | 0 from synthesis to GDS | `scripts/slvt_count` |
| Static IR drop | 2.5% per rail | 1.66% (11.6 mV) | sign-off `ir` |
| Power | | 125.6 mW, 104.9 mW of it the SRAMs' stated power | sign-off `power` |
| 4 KB-MTU packet with GRH | 66 cycles | 66 | sign-off `bench` |
| Payload beat in to packet beat out | 12 cycles | 10 | sign-off `bench` |
| VL grant to credit debit | two cycles | two-beat packets of one VL start every 2 cycles, and credit for two one-block packets sends exactly two (run `fragments,credits,slots`) | sign-off `bench` |
| Coverage | 90% of lines and branches | 99.86% and 99.84% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | sign-off `mutants` |
| Outline | 2:1, west-east, 53%, fixed at freeze | die 311.04 x 155.52 um (48,373 um2), 53.8% at the floorplan | sign-off `goals`, `scripts/check_floorplan.py` |
| Layers | signals M1-M7, M8-M9 power | signals M2-M7, supply pins on M9 | `scripts/check_floorplan.py` |
| Placed cells | about 48,000 (ceiling 96,000) | 85,012 (12,269 um2), 57.7%; 74,496 synthesized | sign-off `size`, `placement` |
| Scan | 16 chains | 15 of 848 or 849 flops on `clk`, one of 88 on `pclk`; all shift through | `scripts/scan_shift` |
| Four-state reset | no unknown control output | none | `scripts/xprop_reset` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `txe` |
| `tb/` | self-checking testbench (`txe_tb`) and behavioral models of the three SRAM macros |
| `model/` | Python reference model and Murphi models (`make model`) |
| `tests/cases/` | packet cases from the reference model, and ICRC vectors built independently of it |
| `doc/` | specification, interface, design review, integration notes, flow |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | technology set-up, synthesis, scan, floorplan, power grid, placement, clock tree, routing, final and GDS stages, and the hand-off views |
| `scripts/` | the project's own checks (SLVT count, floorplan, layout and port-register skew, four-state reset, scan shift), the checks of the hand-off views, the clock arrival report, and their bad-input tests |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records, layout pictures, sign-off report excerpts, `signoff.csv` |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD, Yosys with `read_slang`, Icarus Verilog, Verilator, KLayout with its Python module, Python 3, and OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run signoff/txe.toml --only lock,design,bench,mutants,coverage`, then the flow through global placement with `check_setup`, the floorplan check, the SLVT count and `signoff run --early`, then the bad-input tests of the layout, four-state and scan shift checks |
| `make signoff` | the whole flow from a clean checkout to GDS, then `signoff run signoff/txe.toml --record`, the hand-off views (`make handoff`) and the project's own checks (`make own-checks`) |
| `make scan`, `make cts`, `make route`, `make final` | the flow up to that stage, with a database under `build/txe/` after each stage; `make scan` writes the scan netlist |
| `make handoff` | the hand-off views of the final block in `build/txe/handoff/`: GDS, abstract LEF, Liberty at SS, TT and FF, SDC for each mode, scan netlist and STIL chain description, SPEF (`doc/integration.rst`) |
| `make -f scripts/checks.mk selftest` | every bad-input test of the project's own checks, the port-register skew test included |
| `make -f scripts/checks.mk selftest-handoff` | the bad-input tests of the hand-off checks, after `make handoff` |
| `make model` | the Murphi models, outside CI |

`.ci/run` installs what it uses and runs `make ci`.

## Open items

Every sign-off item that is not met stands in `signoff/pending` with its figure:

- Setup misses by 30.2 ps at SS (40 endpoints). The ECO stage (`make eco`, `flow/eco.tcl`) repairs it, and the 97 slew misses, on estimated nets, but OpenROAD's detailed_route crashed with signal 11 in its database update after routing the changed nets clean, in three tries, so the final stage takes the routed database (`runs/12_closure.rst`).
- Clock-pin slew reaches 124.6 ps at TT on nets behind clock gates, which the tree builder leaves unbuffered.
- `tx_ready` misses its 590 ps input budget by 7.4 ps at SS (part of the setup miss).
- A `MEM_DATA` write during overlapping resets takes effect although it completes with `pslverr` (`make reset-overlap`, 9 of 12 trials), against the interface.
- One mutant survives the sign-off draw, `txe_vlq.sv:192`; `make formal` proves it equivalent at module level under two stated neighbour rules.
- Coverage leaves `txe_fetch.sv:350` unreached.
- Placed cells are 77% over the planned 48,000 (`doc/spec.rst`, Sizes and margins).
- Release 1.0 is not made: no clean-checkout `make signoff` at a release commit has run. `make handoff` ran in run 12 on the final database.
