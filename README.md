# TXE send engine

The TXE block is the InfiniBand send engine of an NDR host channel adapter, for one 400 Gb/s 4x port. It takes work requests for 256 queue pairs, reads the payload from host memory, and sends RC and UC SEND packets with LRH, GRH, BTH, ICRC and VCRC at one 64-byte beat per cycle. It is one flat level, `txe`, on ASAP7 with RVT and LVT cells only (no SLVT), at 850 MHz, with 18 SRAM macros.

![Routed layout of release 1.1, ECO 1 on run 18's database (run 20): SRAM macros (purple, pins red), standard cells in the band and strips, clock tree (magenta)](runs/txe_eco1_layout.png)

**Release 1.1 is signed off: functional ECO 1 on release 1.0.1's final database gives SIGNOFF PASS with `--release`.** It fixes the `reset_overlap` miss of the APB slave (`eco/README.rst`) without touching the frozen RTL or the block's flow scripts: `make signoff` still builds and signs off release 1.0.1 with `signoff/txe.toml`, then makes ECO 1 on that database and signs it off with `signoff/txe_eco1.toml`. Run 20 (`runs/20_eco1.rst`) made ECO 1 on a copy of run 18's build, whose stage databases equal those of every clean build of release 1.0.1, and `signoff run signoff/txe_eco1.toml --release` on it gives SIGNOFF PASS, 30 checks, `frozen`, `goals` and `record` included, with nothing open; ECO 1's own checks pass (SLVT count, scan shift of 16 chains, four-state reset, port slack at SS, TT and FF). The ECO's commit is `2f83687` (tag `release-1.1`). Run 22 (`runs/22_clean_signoff.rst`, `runs/22_signoff_report.txt`) is one `make signoff` from a clean checkout at that tag with an empty build folder: SIGNOFF PASS for `txe` (28 checks) and for `txe_eco1` (29 checks with `--record`), every own check of both levels passing, exit 0 in 3 h 46 min; `signoff run signoff/txe_eco1.toml --release` on its build then gives SIGNOFF PASS, 30 checks. Its stage databases, ECO files and hand-off views equal run 18's and run 20's (apart from the dates in the GDS and SPEF headers).

**Release 1.0.1 is signed off** (commit `6cc37ca`, tag `release-1.0.1`, run 18, `runs/18_release.rst`): it rebuilds release 1.0's frozen RTL with a flow that repeats exactly and keeps real timing margins. Two clean builds of the commit gave the same database at every stage through detailed routing, byte for byte, and a whole sign-off run of the release build gives SIGNOFF PASS, all 28 checks (`runs/signoff_report.txt`). Run 21 (`runs/21_block_signoff.rst`) then made one uninterrupted `make signoff` from a clean checkout with the same block flow: SIGNOFF PASS for `txe` with all own checks, every stage database equal to run 18's through detailed routing. Release 1.0 passed sign-off in run 15 but did not rebuild reliably from its checkout (`runs/16_rebuild.rst`, `runs/17_repeatability.rst`). Release notes: `doc/release.rst`.

## RTL freeze

The RTL is frozen at commit `9db40dd`: nothing under `rtl/` has changed since. From here on an RTL change needs a reason from a report, a review or a failing test. Synthesis changed after freeze (`runs/10_rtl_check.rst`), so the sign-off `rtl` check passes.

## Targets and results

Release 1.1's figures are from run 20, the sign-off of ECO 1's database (`runs/20_eco1.rst`, `runs/eco1_signoff_report.txt`, `runs/signoff.csv`, `runs/eco1_own_checks.txt`), made at commit `2f83687`; run 22, the clean `make signoff` at the same commit, gave the same databases and the same sign-off figures (`runs/22_clean_signoff.rst`). Release 1.0.1's are from run 18, build A (`runs/18_release.rst`, `runs/signoff_report.txt`, `runs/own_checks.txt`, `runs/18_port_slack_ss.txt`), made at commit `6cc37ca`, unless the row says otherwise.

| Target | Limit | Release 1.1, ECO 1 (run 20) | Release 1.0.1 (run 18) | Source |
|---|---|---|---|---|
| Setup, SS, func | no violation | +6.1 ps (TT +184.3 ps, FF +255.3 ps; shift +632.7 ps); +6.064 against +6.043 | +6.0 ps (TT +184.3 ps, FF +255.1 ps; shift +632.8 ps) | sign-off `slack` |
| Hold, SS, TT, FF, both modes | no violation; 6 ps at FF for flat timing at the top | +33.0 ps, +23.9 ps, +11.2 ps | +33.0 ps, +23.9 ps, +11.2 ps | sign-off `slack` |
| West inputs, 530 ps budget | no violation | setup +23.9 ps, hold +72.6 ps at SS | setup +23.7 ps (work requests in), hold +72.8 ps (payload in) at SS | `scripts/port_slack` |
| West outputs, 530 ps | no violation | setup +237.9 ps, hold +129.3 ps at SS | setup +238.1 ps, hold +129.1 ps at SS | `scripts/port_slack` |
| East packets out, 590 ps | no violation | setup +277.1 ps, hold +128.8 ps at SS | setup +277.3 ps, hold +128.6 ps at SS | `scripts/port_slack` |
| East `tx_ready` in, 590 ps | no violation | setup +42.4 ps, hold +101.3 ps at SS | setup +42.2 ps, hold +101.5 ps at SS | `scripts/port_slack` |
| East credit updates in, 470 ps | no violation | setup +172.6 ps, hold +107.3 ps at SS | setup +172.4 ps, hold +107.6 ps at SS | `scripts/port_slack` |
| South APB, 4 ns in and out | no violation | +5,469 ps in, +5,739 ps out at SS | +5,354 ps in, +5,746 ps out at SS | `scripts/port_slack` |
| Port registers within 58.8 ps of the mean arrival | every corner | 40.8 ps at FF (sign-off) | 40.8 ps at FF (sign-off); own check passes | sign-off `clocks`, `scripts/check_layout.py` |
| Clock-pin slew at TT | 60 ps | 46.1 ps, no pin over | 46.1 ps, no pin over | sign-off `clocks` |
| Slew, capacitance, fanout | no violation | none (worst slew 313.3 ps at SS) | none (worst slew 313.3 ps at SS, limit 320 ps) | sign-off `electrical` |
| Routing, DRC, LVS | no marker, no short | 0 router violations, 0 deck violations, LVS clean | 0 router violations, 0 deck violations, LVS clean | sign-off `routing`, `drc`, `lvs` |
| Final netlist against the RTL | equal | equal to the patched RTL (`rtl` and `equiv`) | equal (`rtl` and `equiv`); `rtl` failed inside `make signoff` while the machine was shared, and passes in the whole sign-off run and inside the `make signoff` of runs 21 and 22 | sign-off |
| SLVT instances | 0 | 0 in the ECO database and GDS | 0 from synthesis to GDS | `scripts/slvt_count` |
| Static IR drop | 2.5% per rail | 1.66% (11.6 mV) | 1.66% (11.6 mV) | sign-off `ir` |
| Power | | 125.8 mW, 104.9 mW of it the SRAMs' stated power | 125.8 mW | sign-off `power` |
| 4 KB-MTU packet with GRH | 66 cycles | 66 | 66 | sign-off `bench` |
| Payload beat in to packet beat out | 12 cycles | 10 | 10 | sign-off `bench` |
| VL grant to credit debit | two cycles | as 1.0.1 (same bench runs on the patched RTL) | two-beat packets of one VL start every 2 cycles, and credit for two one-block packets sends exactly two (run `fragments,credits,slots`) | sign-off `bench` |
| Coverage | 90% of lines and branches | 99.86% and 99.84% (patched bench) | 99.86% and 99.84% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off `mutants` |
| Outline | 2:1, west-east, 53%, fixed at freeze | unchanged (`frozen` keeps outline, pins, pin order) | die 311.04 x 155.52 um (48,373 um2), 53.8% at the floorplan | sign-off `goals`, `scripts/check_floorplan.py` |
| Layers | signals M1-M7, M8-M9 power | unchanged | signals M2-M7, supply pins on M9 | `scripts/check_floorplan.py` |
| Placed cells | about 48,000 (ceiling 96,000) | 90,937 (12,848 um2), 59%; 73,968 synthesized; 25 added, 14 removed, 1 resized, 0 moved | 90,926 (12,846 um2), 59%; 74,496 synthesized | sign-off `size`, `placement` |
| Scan | 16 chains | 16 chains, chain 15 now 90 flops on `pclk`; all shift through | 15 of 848 or 849 flops on `clk`, one of 88 on `pclk`; all shift through | `scripts/scan_shift` |
| Four-state reset | no unknown control output | none | none | `scripts/xprop_reset` |
| Repeatable build | two clean builds equal | run 22's clean `make signoff` gives ECO files and a final database equal to run 20's byte for byte (SHA-256), from a block build equal to run 18 A's | run 18: build B equals build A byte for byte at every stage database through detailed routing (8 of 8) | `scripts/compare_builds.py`; SHA-256 of the files for run 22 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `txe` |
| `tb/` | self-checking testbench (`txe_tb`) and behavioral models of the three SRAM macros |
| `model/` | Python reference model and Murphi models (`make model`) |
| `tests/cases/` | packet cases from the reference model, and ICRC vectors built independently of it |
| `doc/` | specification, interface, design review, integration notes, flow, release notes |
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
| `make ci` | the test command: `signoff run signoff/txe.toml --only lock,design,bench,mutants,coverage`, the same for ECO 1 with `lock,design,bench` on its patched sources, then the flow through global placement with `check_setup`, the floorplan check, the SLVT count and `signoff run --early`, then the bad-input tests of the layout, four-state and scan shift checks and of the ECO's conflict finder |
| `make signoff` | both levels from a clean checkout: the block's whole flow to GDS, the threshold-voltage ECO included, `signoff run signoff/txe.toml --record`, the hand-off views (`make handoff`) and the own checks (`make own-checks`); then `make eco1-signoff` on that database; it exits non-zero when either configuration ends in SIGNOFF FAIL or an own check fails |
| `make signoff-txe` | the block's part of `make signoff` alone (release 1.0.1) |
| `make scan`, `make cts`, `make route`, `make final` | the flow up to that stage, with a database under `build/txe/` after each stage; `make scan` writes the scan netlist |
| `make eco_vt` | the extraction of the routed database and the threshold-voltage ECO (`flow/eco_vt.tcl`), which `make final` runs first |
| `make eco` | the resizing ECO on the routed database, outside `make final` and `make signoff`; the router crash of its earlier runs is avoided (`runs/19_eco_route_crash.rst`), but the stage has not been run on the full block since |
| `make handoff` | the hand-off views of the final block in `build/txe/handoff/`: GDS, abstract LEF, Liberty at SS, TT and FF, SDC for each mode, scan netlist and STIL chain description, SPEF (`doc/integration.rst`) |
| `make -f scripts/checks.mk selftest` | every bad-input test of the project's own checks, the port-register skew test included |
| `make -f scripts/checks.mk selftest-handoff` | the bad-input tests of the hand-off checks, after `make handoff` |
| `make -f scripts/checks.mk selftest-eco-vt` | the bad-input test of the threshold-voltage ECO stage, after `make route` |
| `make -f scripts/checks.mk compare-builds SECOND=DIR` | compares this build's stage databases with those of another build's design folder |
| `make eco1-source`, `make eco1-reset-overlap` | functional ECO 1: the patched copy of the sources in `build/eco1/src`, and its reset sweep (`eco/README.rst`) |
| `make eco1-signoff` | ECO 1 on the block's final database (resynthesis, netlist edit, placement, repair and routing of the changed cells, `flow/eco1.tcl`), `signoff run signoff/txe_eco1.toml --record`, its hand-off views in `build/eco1/handoff/` and its own checks (SLVT count on its GDS, scan shift of all 16 chains, four-state reset, port slack at SS, TT and FF) |
| `make selftest-eco1-conflicts` | the bad-input test of the ECO stage's conflict finder (`flow/eco1_conflicts.py`) |
| `make model` | the Murphi models, outside CI |

`.ci/run` installs what it uses and runs `make ci`.

## Open items

- The base design (releases 1.0 and 1.0.1) keeps the overlapping-reset miss: a `MEM_DATA` write during overlapping resets takes effect although it completes with `pslverr`. ECO 1 fixes it in release 1.1 (`eco/README.rst`), and `signoff/pending` no longer lists it.
- Two reset behaviours of the released slave, found in ECO 1's review, are now stated in the interface rather than fixed: the APB outputs are held low only from the fourth `pclk` edge of an APB reset, and a `MEM_COMMAND` write in progress when `rst_n` falls can take effect and still complete with `pslverr`.
- The resizing ECO (`make eco`) has the router-crash fix of `runs/19_eco_route_crash.rst`, shown on a small routed database only; it is still outside `make signoff`. It holds the other nets as special nets without special wires, which the router ignores (found in ECO 1, `runs/20_eco1.rst`), so its routing would short them as ECO 1's third run did; ECO 1's stage copies the held shapes into special wires, and `flow/eco.tcl` has not been changed to do so.
- One mutant survives the sign-off draw, `txe_vlq.sv:192`; `make formal` proves it equivalent at module level under two stated neighbour rules.
- Coverage leaves `txe_fetch.sv:350` unreached in the released bench; ECO 1's bench reaches it, and misses `txe_regs.sv` lines 209 and 210, which only the released miss reached.
- Placed cells are 89% over the planned 48,000 (`doc/spec.rst`, Sizes and margins).
- The SRAM macros have typical-corner views only, so their paths at SS and FF are estimates, and the GDS names their cells without layout.
- One SRAM clock pin (`u_vlq.u_desc_mem1`) is 85.6 ps from the flops' mean in the clock tree stage of run 18; sign-off does not judge SRAM clock pins against the mean.
