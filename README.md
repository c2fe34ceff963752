# TXE send engine

The TXE block is the InfiniBand send engine of an NDR host channel adapter, for one 400 Gb/s 4x port. It takes work requests for 256 queue pairs, reads the payload from host memory, and sends RC and UC SEND packets with LRH, GRH, BTH, ICRC and VCRC at one 64-byte beat per cycle. It is one flat level, `txe`, on ASAP7 with RVT and LVT cells only (no SLVT), at 850 MHz, with 18 SRAM macros.

![Routed layout of release 1.1, ECO 1 on run 18's database (run 20): SRAM macros (purple, pins red), standard cells in the band and strips, clock tree (magenta)](runs/txe_eco1_layout.png)

**Release 1.2 is not signed off.** The sources at this commit mend three defects of release 1.1: the payload latency grew with the number of gather reads of a packet (now 10 cycles for 1 to 16 reads, limit 12), messages of one VL stopped interleaving when their queue was full (now they alternate), and the work-request head took one send every 4 cycles (now every 2, with a shorter slot hold time). Since the release, 256-byte messages reach the full rate with `SLOTS` at 4, and zero-byte messages still miss it (Open items). `scan_en` is now timed against its 4 ns budget in the shift mode, and functional ECO 1's fix is part of the RTL. Run 23 (`runs/23_release.rst`), one `make signoff` from a clean checkout of commit `13b8976`, routed the new layout with 0 violations and then stopped in the threshold-voltage ECO: after 14 swaps setup is +7.0 ps at SS and hold +1.9 ps at FF, and two paths from the scheduler's new slot context registers to the write data of `u_qpc_mem0` stay under the stage's 6 ps hold floor, which keeps margin for flat timing at the top. `make signoff` at this commit therefore stops at that stage. A sign-off run of that routed database with the floor set to 0 in a scratch copy (`runs/23_release.rst`) fails one item more: `scan_en`, now timed in the shift mode, misses its 4 ns budget by 547 ps at SS, because the flow drops its setup check and repair has built its net as a chain of about 40 buffers; every other check passed (`drc` on sign-off's default draw of 103 of 512 windows) but `record`, which compares the new design's figures with release 1.0.1's.

**Releases 1.1 and 1.0.1 stay signed off** and buildable from their tags. Release 1.1 (tag `release-1.1`, commit `2f83687`) is functional ECO 1 on release 1.0.1's database, signed off with `--release` in run 20 and rebuilt by one clean `make signoff` in run 22. Release 1.0.1 (tag `release-1.0.1`, commit `6cc37ca`) is run 18. At those tags `make signoff` builds them as they were released, and their figures below are the hand-over's.

## RTL

The RTL was frozen at commit `9db40dd` for releases 1.0 to 1.1. Release 1.2 changes it for three defects that each have a bench run that fails on release 1.1 (`doc/design_review.rst`, rows 30 to 32): the fetch unit hands a packet to the header builder when it starts (`latency_gather`), the scheduler keeps a round-robin turn for each VL queue (`vl_interleave`), and the work-request head reads ahead and writes the PSN back in one cycle (`short_messages`, `empty_messages`, still missed with `SLOTS` at 4). Functional ECO 1's fix of the APB slave is part of the sources.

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
| Routing, DRC, LVS | no marker, no short | 0 router violations, 0 deck violations on the 103 of 512 windows of 10 um that sign-off draws (about a fifth of the die; no other draw was run), LVS clean | 0 router violations, 0 deck violations on the same kind of draw of 103 of 512 windows, LVS clean | sign-off `routing`, `drc`, `lvs` |
| Final netlist against the RTL | equal | equal to the patched RTL (`rtl` and `equiv`) | equal (`rtl` and `equiv`); `rtl` failed inside `make signoff` while the machine was shared, and passes in the whole sign-off run and inside the `make signoff` of runs 21 and 22 | sign-off |
| SLVT instances | 0 | 0 in the ECO database and GDS | 0 from synthesis to GDS | `scripts/slvt_count` |
| Static IR drop | 2.5% per rail | 1.66% (11.6 mV) | 1.66% (11.6 mV) | sign-off `ir` |
| Power | | 125.8 mW, 104.9 mW of it the SRAMs' stated power | 125.8 mW | sign-off `power` |
| 4 KB-MTU packet with GRH | 66 cycles | 66 | 66 | sign-off `bench` |
| Payload beat in to packet beat out | 12 cycles | 10 in the workload, but up to 22 for a packet of 16 gather reads (`latency_gather` on this RTL) | 10 in the workload, and the same miss | sign-off `bench` |
| VL grant to credit debit | two cycles | as 1.0.1 (same bench runs on the patched RTL) | two-beat packets of one VL start every 2 cycles, and credit for two one-block packets sends exactly two (run `fragments,credits,slots`) | sign-off `bench` |
| Coverage | 90% of lines and branches | 99.86% and 99.84% (patched bench) | 99.86% and 99.84% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off `mutants` |
| Outline | 2:1, west-east, 53%, fixed at freeze | unchanged (`frozen` keeps outline, pins, pin order) | die 311.04 x 155.52 um (48,373 um2), 53.8% at the floorplan | sign-off `goals`, `scripts/check_floorplan.py` |
| Layers | signals M1-M7, M8-M9 power | unchanged | signals M2-M7, supply pins on M9 | `scripts/check_floorplan.py` |
| Placed cells | about 48,000 (ceiling 96,000) | 90,937 (12,848 um2), 59%; 73,968 synthesized; 25 added, 14 removed, 1 resized, 0 moved | 90,926 (12,846 um2), 59%; 74,496 synthesized | sign-off `size`, `placement` |
| Scan | 16 chains | 16 chains, chain 15 now 90 flops on `pclk`; all shift through | 15 of 848 or 849 flops on `clk`, one of 88 on `pclk`; all shift through | `scripts/scan_shift` |
| Four-state reset | no unknown control output | none | none | `scripts/xprop_reset` |

Release 1.2's figures so far, from run 23 at commit `13b8976` (flow reports up to the threshold-voltage ECO) and from the sign-off command's function checks on the same sources:

| Target | Limit | Release 1.2, run 23 (not signed off) | Release 1.1 | Source |
|---|---|---|---|---|
| Setup, SS, func, routed | no violation | -2.1 ps before the swaps, +7.0 ps after 14 | +6.1 ps (sign-off) | `flow/eco_vt.tcl` report |
| Hold, FF, routed | no violation; 6 ps floor | -2.3 ps before the swaps, +1.9 ps after, 2 paths under the floor | +11.2 ps (sign-off) | `flow/eco_vt.tcl` report |
| Global route | no overflow | 0 overflow; +40.2 ps setup and +21.7 ps hold after repair | 0 overflow | flow report |
| Detailed routing | no violation | 0 after 8 passes (94.5 min) | 0 | flow report |
| Payload beat in to packet beat out, many gather reads | 12 cycles | 10 for 1 to 16 reads at DMA latency 1 and 4 (`latency_gather`) | 22 for 16 reads | sign-off `bench` |
| Messages of one VL in different slots | round-robin | alternate in three trials (`vl_interleave`) | up to 6 packets of one message in a row | sign-off `bench` |
| 256-byte messages, `SLOTS` 4 | one every 5 cycles | one every 6.67 cycles, `tx` busy 75% (miss); 5.00 and 100% at this commit | 8.03, 62% | sign-off `bench` |
| Zero-byte messages, `SLOTS` 4 | one every 2 cycles | one every 5.38 cycles (miss); 4.03 at this commit (miss) | 7.38 | `make empty-messages` |
| 4 KB-MTU packet with GRH, workload latency | 66 cycles, 12 cycles | 66, 10 | 66, 10 | sign-off `bench` |
| Coverage | 90% of lines and branches | 99.74% and 99.54%; 99.87% and 99.70% at this commit | 99.86% and 99.84% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off `mutants` |
| Synthesized cells | ceiling 96,000 placed | 75,870 (sign-off `size` in the scratch run); 264,914 instances in the routed database with fillers | 73,968; 261,979 | flow reports, sign-off |
| SLVT instances | 0 | 0 from synthesis to routing | 0 | `scripts/slvt_count` |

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
| `make ci` | the test command: `signoff run signoff/txe.toml --only lock,design,bench,mutants,coverage`, then the flow through global placement with `check_setup`, the floorplan check, the SLVT count and `signoff run --early`, then the bad-input tests of the layout, four-state and scan shift checks |
| `make signoff` | the block from a clean checkout: the whole flow to GDS, the threshold-voltage ECO included, `signoff run signoff/txe.toml --record`, the hand-off views (`make handoff`) and the own checks (`make own-checks`); it exits non-zero when the verdict is SIGNOFF FAIL or an own check fails |
| `make scan`, `make cts`, `make route`, `make final` | the flow up to that stage, with a database under `build/txe/` after each stage; `make scan` writes the scan netlist |
| `make eco_vt` | the extraction of the routed database and the threshold-voltage ECO (`flow/eco_vt.tcl`), which `make final` runs first |
| `make eco` | the resizing ECO on the routed database, outside `make final` and `make signoff`; the router crash of its earlier runs is avoided (`runs/19_eco_route_crash.rst`), but the stage has not been run on the full block since |
| `make handoff` | the hand-off views of the final block in `build/txe/handoff/`: GDS, abstract LEF, Liberty at SS, TT and FF, SDC for each mode, scan netlist and STIL chain description, SPEF (`doc/integration.rst`) |
| `make empty-messages` | the zero-byte message rate run with `SLOTS` at 4 (`empty_messages`), outside sign-off; it fails while the rate misses |
| `make -f scripts/checks.mk selftest` | every bad-input test of the project's own checks, the port-register skew test included |
| `make -f scripts/checks.mk selftest-handoff` | the bad-input tests of the hand-off checks, after `make handoff` |
| `make -f scripts/checks.mk selftest-eco-vt` | the bad-input test of the threshold-voltage ECO stage, after `make route` |
| `make -f scripts/checks.mk compare-builds SECOND=DIR` | compares this build's stage databases with those of another build's design folder |
| `make model` | the Murphi models, outside CI |
| `make formal` | the module-level proof of the surviving descriptor-queue mutant, outside CI |

`.ci/run` installs what it uses and runs `make ci`. Functional ECO 1's targets (`eco/eco1.mk`, `eco/README.rst`) run at tag `release-1.1`, commit `2f83687`, where the Makefile includes them.

## Open items

- With `SLOTS` at 4, zero-byte messages miss the full rate: they leave one every 4.03 cycles against 2 (`make empty-messages`, `signoff/pending`). A message without payload holds its slot 11 cycles from its send to its completion, and the three data credits would need 6, which is out of reach of this pipeline (*TXE design specification*, section Slot hold time). 256-byte single-packet messages now leave one every 5.00 cycles with a hold time of 14 cycles, because the descriptor SRAM reads a grant in its own cycle and the gather cursor opens when the first packet is queued. With `SLOTS` at 16 a scratch build sent both at the full rate.
- The sign-off `drc` check runs the deck on a draw of 103 of the die's 512 windows of 10 um, about a fifth of the die, and no further `--seed` draw has been run on any release, so the "0 deck violations" of releases 1.0.1 and 1.1 hold for those windows only.
- Release 1.2's first build stopped in the threshold-voltage ECO with +1.9 ps of hold at FF to `u_qpc_mem0`'s write data, under the 6 ps floor (`runs/23_release.rst`); `make signoff` stops there until that input gets more hold, so release 1.2 has no sign-off run of the committed flow's database, no hand-off views and no own checks of its layout.
- `scan_en`, now timed in the shift mode, misses its 4 ns budget by 547 ps at SS on run 23's routed database, because `flow/txe.sdc` drops its setup check and repair builds its net as a chain of about 40 buffers (`signoff/pending`, design review row 33). The flow has yet to build it as a tree against the shift budget.
- Coverage misses two branches: `txe_regs.sv` line 209 and `txe_sched.sv` line 235 (*TXE design specification*, section Coverage).
- One mutant survives the sign-off draw, `txe_vlq.sv:202`; `make formal` proves it equivalent at module level under two stated neighbour rules.
- The floorplan check's macro orientation test judges each macro by the mean position, at global placement, of the logic on its data and address nets. `u_qpc_mem1`, whose logic lies on both sides of it, passes by 2.4 um in release 1.2's placement, so a later change of the netlist can turn the verdict (`runs/23_release.rst`).
- Two reset behaviours of the APB slave are stated in the interface rather than fixed: the APB outputs are held low only from the fourth `pclk` edge of an APB reset, and a `MEM_COMMAND` write in progress when `rst_n` falls can take effect and still complete with `pslverr`.
- The resizing ECO (`make eco`) holds the other nets as special nets without special wires, which the router ignores, so its routing would short them as ECO 1's third run did; it stays outside `make signoff`.
- Placed cells are about 90% over the planned 48,000 (*TXE design specification*, section Sizes and margins).
- The SRAM macros have typical-corner views only, so their paths at SS and FF are estimates, and the GDS names their cells without layout.
