# TXE send engine

The TXE block is the InfiniBand send engine of an NDR host channel adapter, for one 400 Gb/s 4x port. It takes work requests for 256 queue pairs, reads the payload from host memory, and sends RC and UC SEND packets with LRH, GRH, BTH, ICRC and VCRC at one 64-byte beat per cycle. It is one flat level, `txe`, on ASAP7 with RVT and LVT cells only (no SLVT), at 850 MHz, with 18 SRAM macros.

![Routed layout of release 1.2 (run 29): SRAM macros (purple, pins red), standard cells in the band and strips, clock tree (magenta)](runs/29_layout.png)

**Release 1.2 is not signed off, because two of its rate targets miss with `SLOTS` at 4:** zero-byte messages leave one every 4.03 cycles against 2, and 256-byte messages one every 6.50, 12.00 and 19.50 cycles against 5 at host DMA latencies of 8, 30 and 60 (Open items). At run 29's commit both misses stand in `signoff/pending`, and `make signoff` does not run them, so its exit status does not cover them. The sign-off command's verdict on the layout of run 29 (`runs/29_release.rst`) is SIGNOFF PASS, with 27 checks passed and none open (`runs/29_signoff_report.txt`). Run 29 was one `make signoff` from a fresh clone of commit `0ccb8f9` with run 26's stage databases copied in, so the stages up to the scan netlist were taken as up to date rather than rebuilt. It routed with 0 violations and closed timing after 40 threshold-voltage swaps: setup +5.1 ps at SS and hold +13.7 ps at FF. The worst flop clock pin reads 42.7 ps at TT against 60 ps.

**The RTL at the head of main is ahead of that layout, and its own layout is not complete.** It keeps each message's header fields in one of 16 header contexts that the slots share and releases a slot at its last read, so 256-byte messages keep one every 5.00 cycles at DMA latencies of 8, 30 and 60 in sign-off's bench (`latency_rate`, `credit_stall`). Its netlist fills the fixed core to 57.4% at the floorplan, against 53 +/- 1.5% (`signoff/pending`). Of its layouts (runs 30 to 37, `runs/30_header_contexts.rst`, `runs/31_legalization.rst`, `runs/34_route_repair.rst`, `runs/36_route_layers.rst`), runs 34 and 36 came furthest. They passed global-route repair with setup at -65.2 ps at SS on the arbiter's grant register, whose path is already mostly LVT, and detailed routing still left 4,038 violations on M2 to M4 after seven passes and 3 h 35 min, when run 36 was stopped. Run 37 keeps back more of M2 to M4 in global routing, which moved a quarter of M2's demand to M5 and M6 without overflow, but it was stopped after 80 minutes in the incremental route of global-route repair. Every figure of the table below is therefore run 29's, on the RTL of `0ccb8f9`, unless it says otherwise.

**Releases 1.1 and 1.0.1 stay signed off** and buildable from their tags. Release 1.1 (tag `release-1.1`, commit `2f83687`) is functional ECO 1 on release 1.0.1's database, signed off with `--release` in run 20 and rebuilt by one clean `make signoff` in run 22. Release 1.0.1 (tag `release-1.0.1`, commit `6cc37ca`) is run 18. At those tags `make signoff` builds them as they were released, and release 1.1's figures below are the hand-over's.

## RTL

The RTL was frozen at commit `9db40dd` for releases 1.0 to 1.1. Release 1.2 changes it for three defects that each have a bench run that fails on release 1.1 (`doc/design_review.rst`, rows 30 to 32). The fetch unit hands a packet to the header builder before it starts (`latency_gather`), and the scheduler keeps a round-robin turn for each VL queue (`vl_interleave`). The work-request head reads ahead and writes the PSN back in one cycle, the descriptor SRAM reads a grant in its own cycle, and the gather cursor opens when a message's first packet is queued (`short_messages`, passing). After run 29 the header fields moved from the slots to 16 header contexts that the slots share (*TXE design specification*, section Header contexts). A slot is released at its last read and takes a free context at the release, or waits for one, so 256-byte messages reach the full rate at DMA latencies up to 60 cycles (`latency_rate`), and a stall of `tx_ready` stops the completions, never the sends (`credit_stall`). Both runs are in sign-off's bench. Zero-byte messages (`empty_messages`) still miss the full rate with `SLOTS` at 4, and that run stays outside sign-off as a listed miss (Open items). Functional ECO 1's fix of the APB slave is part of the sources.

## Targets and results

Release 1.2's figures are from run 29 (`runs/29_release.rst`, `runs/29_signoff_report.txt`, `runs/signoff.csv`), made at commit `0ccb8f9`, whose `make signoff` exited 0 with every own check passing (`runs/29_own_checks.txt`). Release 1.1's are from run 20, the sign-off of ECO 1's database (`runs/20_eco1.rst`, `runs/eco1_signoff_report.txt`, `runs/eco1_own_checks.txt`), made at commit `2f83687`; run 22, the clean `make signoff` at that commit, gave the same figures. Release 1.0.1's figures are within a few hundredths of a picosecond or a few cells of release 1.1's (`doc/release.rst`).

| Target | Limit | Release 1.2 (run 29) | Release 1.1 (run 20) | Source |
|---|---|---|---|---|
| Setup, SS, func | no violation | +5.1 ps (TT +182.3 ps, FF +250.0 ps; shift +594.2 ps) | +6.1 ps (TT +184.3 ps, FF +255.3 ps; shift +632.7 ps) | sign-off `slack` |
| Hold, SS, TT, FF, both modes | no violation; 6 ps at FF for flat timing at the top | +40.3 ps, +24.3 ps, +13.7 ps | +33.0 ps, +23.9 ps, +11.2 ps | sign-off `slack` |
| `scan_en` in shift, 4 ns budget | no violation | within the shift mode's +594.2 ps at SS | not timed (held by case analysis) | sign-off `slack` |
| West inputs, 530 ps budget | no violation | setup +47.9 ps (work requests in), hold +46.8 ps (payload in) at SS | setup +23.9 ps, hold +72.6 ps at SS | `scripts/port_slack` |
| West outputs, 530 ps | no violation | setup +249.5 ps, hold +149.0 ps at SS | setup +237.9 ps, hold +129.3 ps at SS | `scripts/port_slack` |
| East packets out, 590 ps | no violation | setup +257.4 ps, hold +148.0 ps at SS | setup +277.1 ps, hold +128.8 ps at SS | `scripts/port_slack` |
| East `tx_ready` in, 590 ps | no violation | setup +54.6 ps, hold +86.9 ps at SS | setup +42.4 ps, hold +101.3 ps at SS | `scripts/port_slack` |
| East credit updates in, 470 ps | no violation | setup +257.8 ps, hold +65.9 ps at SS | setup +172.6 ps, hold +107.3 ps at SS | `scripts/port_slack` |
| South APB, 4 ns in and out | no violation | +5,286 ps in, +5,673 ps out at SS | +5,469 ps in, +5,739 ps out at SS | `scripts/port_slack` |
| Port registers within 58.8 ps of the mean arrival | every corner | 26.8 ps at FF (sign-off); own check passes | 40.8 ps at FF | sign-off `clocks`, `scripts/check_layout.py` |
| Clock-pin slew at TT | 60 ps | 42.7 ps, no pin over (`u_sched.g_slot_message[0].last_blocks[1]`) | 46.1 ps, no pin over | sign-off `clocks` |
| Slew, capacitance, fanout | no violation | none (worst slew 291.1 ps at SS, limit 320 ps) | none (worst slew 313.3 ps at SS) | sign-off `electrical` |
| Routing, DRC, LVS | no marker, no short | 0 router violations; 0 deck violations on sign-off's draw of 103 of the 512 windows of 10 um; LVS clean | 0 router violations, 0 deck violations on one draw of 103 of 512 windows, LVS clean | sign-off `routing`, `drc`, `lvs` |
| Final netlist against the RTL | equal | equal (`rtl` and `equiv`), with `u_desc_mem1` kept in both | equal (`rtl` and `equiv`) | sign-off |
| SLVT instances | 0 | 0 from synthesis to GDS | 0 in the ECO database and GDS | `scripts/slvt_count` |
| Static IR drop | 2.5% per rail | 1.67% (11.7 mV) | 1.66% (11.6 mV) | sign-off `ir` |
| Power |  | 126.3 mW, 104.9 mW of it the SRAMs' stated power | 125.8 mW | sign-off `power` |
| 4 KB-MTU packet with GRH | 66 cycles | 66 | 66 | sign-off `bench` |
| Payload beat in to packet beat out | 12 cycles | 10 in the workload, and 10 for 1 to 16 gather reads at DMA latency 1 and 4 (`latency_gather`) | 10 in the workload, 22 for a packet of 16 gather reads | sign-off `bench` |
| Messages of one VL in different slots | round-robin | alternate in three trials (`vl_interleave`) | up to 6 packets of one message in a row | sign-off `bench` |
| 256-byte messages, `SLOTS` 4 | one every 5 cycles | one every 5.00 cycles, `tx` busy 100% (`short_messages`) | 8.03, `tx` busy 62% | sign-off `bench` |
| 256-byte messages, `SLOTS` 4, DMA latency 8, 30 and 60 | one every 5 cycles | one every 6.50, 12.00 and 19.50 cycles (miss); 5.00 at each latency with the head's RTL, in the bench only | not measured | sign-off `bench` (`latency_rate`) |
| Zero-byte send to its packet on `tx`, idle engine | 16 cycles, 17 with GRH, one less on VL15 (*TXE interface*) | 16, 17, and 15 and 16 on VL15 (`send_latency`) | not measured | sign-off `bench` |
| Zero-byte messages, `SLOTS` 4 | one every 2 cycles | one every 4.03 cycles (miss, `signoff/pending`) | 7.38 | `make empty-messages` |
| VL grant to credit debit | two cycles | two-beat packets of one VL start every 2 cycles, and credit for two one-block packets sends exactly two (`fragments,credits,slots`) | the same | sign-off `bench` |
| Coverage | 90% of lines and branches | 99.87% and 99.70%; 99.87% and 99.71% with the head's RTL (`make function`) | 99.86% and 99.84% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; the same with the head's RTL | 29 of 30, 20 of 20 | sign-off `mutants` |
| Outline | 2:1, west-east, 53%, fixed at freeze | die 311.04 x 155.52 um (48,373 um2), 54.2% at the floorplan, pins as release 1.1; 57.4% with the head's RTL (miss, `signoff/pending`) | die 311.04 x 155.52 um, 53.8% at the floorplan | sign-off `goals`, `scripts/check_floorplan.py` |
| Layers | signals M1-M7, M8-M9 power | signals M2-M7, supply pins on M9 | the same | `scripts/check_floorplan.py` |
| Placed cells | about 48,000 (ceiling 96,000) | 93,644 (13,201 um2), 59.7%; 75,851 synthesized | 90,937 (12,848 um2), 59%; 73,968 synthesized | sign-off `size`, `placement` |
| Scan | 16 chains | 16 chains, 15 on `clk` (longest 865 cells) and one on `pclk`; all shift through | 16 chains, all shift through | `scripts/scan_shift` |
| Four-state reset | no unknown control output | none | none | `scripts/xprop_reset` |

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
| `make ci` | the test command: `signoff run signoff/txe.toml --only lock,design,bench,mutants,coverage`, then the flow through global placement with `check_setup`, the floorplan check, the SLVT count and `signoff run --early`, then the bad-input tests of the layout, floorplan, four-state and scan shift checks |
| `make signoff` | the block from a clean checkout: the whole flow to GDS, the threshold-voltage ECO included, `signoff run signoff/txe.toml --record`, the hand-off views (`make handoff`) and the own checks (`make own-checks`); it exits non-zero when the verdict is SIGNOFF FAIL or an own check fails |
| `make scan`, `make cts`, `make route`, `make final` | the flow up to that stage, with a database under `build/txe/` after each stage; `make scan` writes the scan netlist |
| `make eco_vt` | the extraction of the routed database and the threshold-voltage ECO (`flow/eco_vt.tcl`), which `make final` runs first |
| `make eco` | the resizing ECO on the routed database, outside `make final` and `make signoff`; the router crash of its earlier runs is avoided (`runs/19_eco_route_crash.rst`), but the stage has not been run on the full block since |
| `make handoff` | the hand-off views of the final block in `build/txe/handoff/`: GDS, abstract LEF, Liberty at SS, TT and FF, SDC for each mode, scan netlist and STIL chain description, SPEF (`doc/integration.rst`) |
| `make empty-messages` | the zero-byte message rate run with `SLOTS` at 4 (`empty_messages`), outside sign-off; it fails while the rate misses |
| `make latency-rate` | the 256-byte message rate run with `SLOTS` at 4 at DMA latencies of 8, 30 and 60 (`latency_rate`) alone; sign-off's bench runs it too |
| `make -f scripts/checks.mk selftest` | every bad-input test of the project's own checks, the port-register skew test included |
| `make -f scripts/checks.mk selftest-handoff` | the bad-input tests of the hand-off checks, after `make handoff` |
| `make -f scripts/checks.mk selftest-eco-vt` | the bad-input test of the threshold-voltage ECO stage, after `make route` |
| `make -f scripts/checks.mk compare-builds SECOND=DIR` | compares this build's stage databases with those of another build's design folder |
| `make model` | the Murphi models, outside CI |
| `make formal` | the module-level proof of the surviving descriptor-queue mutant, outside CI |

`.ci/run` installs what it uses and runs `make ci`. Functional ECO 1's targets (`eco/eco1.mk`, `eco/README.rst`) run at tag `release-1.1`, commit `2f83687`, where the Makefile includes them.

## Open items

- With `SLOTS` at 4, zero-byte messages miss the full rate: they leave one every 4.03 cycles against 2 (`make empty-messages`, `signoff/pending`). A message without payload holds its slot 11 cycles from its send to its completion, and the three data credits would need 5 (*TXE design specification*, section Slot hold time). Three attempts were made. The third, which arbitrates a descriptor in its write cycle and passes a granted head from a flop copy (commit `7280fe5`, 8 cycles and 3.01 cycles a message), is not in the RTL, because both mixed arbitration runs failed on it. Their trace showed the engine keeping its rule, with the testbench's arbitration model counting a VL15 packet as waiting before its descriptor was written, so that model is looser than the specification. With `SLOTS` at 16 a scratch build sent zero-byte messages at the full rate.
- The layout of the head's RTL is not complete. Release 1.2's layout (run 29) sends 256-byte messages one every 6.50, 12.00 and 19.50 cycles at DMA latencies of 8, 30 and 60, because each release there waits for the payload of the message before it. The head's header contexts (3,696 flops, 82,738 synthesized cells against 75,851) give 5.00 cycles at each latency in the bench, but fill the fixed core to 57.4% at the floorplan (`signoff/pending`, `floorplan_utilization`). In run 31 the south-west corner could not be legalized with the routing padding after hold repair (mended by a fallback that drops the padding in crowded bins), and run 34 left -65.2 ps of setup on the arbiter's grant register after global-route repair (`runs/31_legalization.rst`, `runs/34_route_repair.rst`). That path runs through 26 gates, 21 of them already LVT, and its capture register is clocked 99.4 ps before its launch register, so the threshold-voltage ECO alone is not expected to close it. Detailed routing from run 34's database (run 36) fell only to 4,038 violations in seven passes, against 0 after 20 passes in run 29, and was stopped. The global-route layer settings of run 37 (`ROUTE_ADJUSTMENTS`) have not been carried through global-route repair or detailed routing (`runs/36_route_layers.rst`). Run 33's clock-pin check failure is fixed. This is the second attempt at the rate; the first, a queue of header records, did not close either (runs 27 and 28).
- The testbench assumes `SLOTS` at 4 in its slot-credit checks: at 8 and 16, `credits_slots` fails on release 1.2's RTL as on the head's, so other values of `SLOTS` are covered only by the rate runs in scratch builds.
- Six counterexamples of the order model with header contexts have no directed bench run (*TXE design specification*, section Model checking); the random `mixed` runs may reach them, but nothing checks that they do.
- The sign-off `drc` check runs the deck on a draw of 103 of the die's 512 windows of 10 um, so the deck has not been run over the whole die of run 29. On run 26's GDS four draws ran, each with 0 deck violations, which covers at most 412 windows.
- Nothing reads the descriptor's queue pair and gather fields since the gather cursor opens at the first enqueue, so `u_vlq.u_desc_mem1`, which holds their top three bits, stores data that no unit reads. It is kept, with `keep` in the RTL and in synthesis, so that the block keeps its 18 macros and floorplan.
- Setup in release 1.2 rests on 40 LVT swaps of the threshold-voltage ECO: the routed block read -28.7 ps at SS before them (`runs/29_release.rst`).
- Coverage misses two branches: `txe_regs.sv` line 209 and `txe_sched.sv` line 235 in run 29 (line 247 in the head's RTL) (*TXE design specification*, section Coverage).
- One mutant survives the sign-off draw, `txe_vlq.sv:202`; `make formal` proves it equivalent at module level under two stated neighbour rules.
- The floorplan check's macro orientation test judges each macro by the mean position, at global placement, of the logic on its data and address nets. In run 26, whose placement run 29 reuses, the closest macro, `u_qpc_mem1`, passes by 11.2 um, so a change of the netlist can turn the verdict.
- Two reset behaviours of the APB slave are stated in the interface rather than fixed: the APB outputs are held low only from the fourth `pclk` edge of an APB reset, and a `MEM_COMMAND` write in progress when `rst_n` falls can take effect and still complete with `pslverr`.
- The resizing ECO (`make eco`) holds the other nets as special nets without special wires, which the router ignores, so its routing would short them as ECO 1's third run did; it stays outside `make signoff`.
- Placed cells are about 95% over the planned 48,000 (*TXE design specification*, section Sizes and margins).
- The SRAM macros have typical-corner views only, so their paths at SS and FF are estimates, and the GDS names their cells without layout.
