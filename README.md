# TXE send engine

The TXE block is the InfiniBand send engine of an NDR host channel adapter, for one 400 Gb/s 4x port. It takes work requests for 256 queue pairs, reads the payload from host memory, and sends RC and UC SEND packets with LRH, GRH, BTH, ICRC and VCRC at one 64-byte beat per cycle. It is one flat level, `txe`, on ASAP7 with RVT and LVT cells only (no SLVT), at 850 MHz, with 18 SRAM macros.

![Routed layout, run 9](runs/txe_routed.png)

The design is not signed off. Run 9 took the frozen RTL through every stage to GDS and a whole sign-off run, whose verdict is SIGNOFF FAIL (see Targets and results, and Open items).

## RTL freeze

The RTL is frozen at commit `9db40dd`: nothing under `rtl/` has changed since. From here on an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures of the whole sign-off run are from run 9 (`runs/09_first_pass.rst`, `runs/signoff_report.txt`, `runs/signoff.csv`, `runs/own_checks.txt`), made by `make signoff` at commit `bed6389` on the frozen RTL. The own checks ran on the same outputs, with the final netlist written without fill as the final stage of commit `36f0695` does.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, slow corner (SS) | no violation | -62.0 ps, 74 endpoints (TT +137 ps, FF +213 ps; shift +573 ps) | sign-off `slack` |
| Hold, every corner | no violation | -18.5 ps at SS, -12.8 ps at TT, -14.5 ps at FF (106 endpoints) | sign-off `slack` |
| Port registers within 5% of the period (58.8 ps) of the mean arrival | every corner | up to 85.4 ps at SS, 10 of 1,573 over; `scripts/check_layout.py` 88.6 ps | sign-off `clocks`, own check |
| Clock-pin slew at TT | 60 ps | up to 159.7 ps, 32 of 12,630 pins over | sign-off `clocks` |
| Routing, DRC, LVS | no marker, no short | 3,885 router markers, 112 deck markers, 229 shorts | sign-off `routing`, `drc`, `lvs` |
| Final netlist against the RTL | equal | 47 of 707 outputs and 2,783 registers differ; equal to the synthesized netlist (`equiv` passes) | sign-off `rtl`, `equiv` |
| SLVT instances | 0 | 0 at every stage from synthesis to GDS | `scripts/slvt_count` |
| Static IR drop | 2.5% per rail | 1.90% (13.3 mV) | sign-off `ir` |
| Power | | 125.7 mW, 105.0 mW of it the SRAMs' stated power | sign-off `power` |
| 4 KB-MTU packet with GRH (`bench_mtu_packet_cycles`) | 66 cycles | 66 | sign-off `bench`, `goals` |
| Payload beat in to packet beat out (`bench_latency_cycles`) | 12 cycles | 10 | sign-off `bench`, `goals` |
| Coverage | 90% of lines and branches | 99.9% and 99.8% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | sign-off `mutants` |
| Outline | 2:1, west-east, 53% | die 311.04 x 155.52 um (48,373 um2), core 306.72 x 151.20 um, 53.4% at the floorplan | floorplan, `scripts/check_floorplan.py` |
| Placed cells | about 48,000 (ceiling 96,000) | 84,918 (12,205 um2), 57.6% utilization with the macros; 73,445 synthesized | sign-off `size`, `placement` |
| Scan | 16 chains, 15 on `clk`, 1 on `pclk` | 15 chains of 835 or 836 flops and one of 88; all 16 shift through on the final netlist | `scripts/scan_shift` |
| Four-state reset | no unknown control output | none, on the RTL and the final netlist | `scripts/xprop_reset` |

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

Every sign-off item that is not met is listed in `signoff/pending` with its figure. In short:

- Timing: setup misses by 62 ps at SS and hold by 18.5 ps, on a routing that is not clean. The ECO stage (`make eco`) repairs them to +5.1 ps and +5.0 ps on run 9's routed database, with the changed nets estimated, but its detailed routing needs about 21 GB and has not been run to the end (`runs/09_eco.rst`).
- Clock tree: the port registers on the west edge arrive up to 85 ps after the mean, and 32 clock pins exceed 60 ps of slew. The SRAM clock taps did not balance (386.8 to 611.7 ps against a mean of 441.6 ps).
- Routing: detailed routing stopped after one repair pass, leaving 3,885 router markers, 112 deck markers and 229 shorts. Global routing overflows on M6, the only horizontal layer over the SRAM columns, which reach the south edge of the core. A channel through the columns is the next floorplan change.
- Electrical: 340 pins over the slew limit at SS, and the 8 `scan_out` ports driven straight from their chain's last flop need port buffers.
- The final netlist of run 9 differs from the RTL in the sign-off `rtl` check. The cause was in synthesis: widened register arrays, the FSM recoding of a register without reset, and merged twin flops without reset (`runs/10_rtl_check.rst`). With `flow/synth.tcl` changed, the check passes on the synthesized netlist, but no final netlist has been built from it yet.
- Placed cells are 77% over the planned 48,000, mostly flops with load enables (12,630 registers), within the 96,000 ceiling.
- One mutant survives the sign-off draw, `txe_vlq.sv:192` (one VL 6 queue entry's write enable). `make formal` proves it equivalent at the level of `txe_vlq`, under two stated rules of the scheduler and the arbiter (`doc/spec.rst`, section Verification).
- Coverage leaves one line unreached and not excluded: `txe_fetch.sv:350` (a gather write meeting a fetch read of the same entry).
- A `MEM_DATA` write that waits while `presetn` is released before `rst_n` completes with `pslverr` but takes effect when `rst_n` follows within about two `pclk` cycles (`make reset-overlap`, 9 of 12 trials), against the interface's rule that such an access changes nothing.
- The Murphi models check one data VL for credits and two-entry VL queues for order, with messages of one observed QP waiting in their slots behind each other; `doc/spec.rst` states what they leave out. A message waiting behind its QP's message on a VL without credit holds a slot on its own VL (`order_vl0_starved_behind`), a limit added to that of the slot cap.
