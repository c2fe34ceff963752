# TXE send engine

The TXE block is the InfiniBand send engine of an NDR host channel adapter, for one 400 Gb/s 4x port. It takes work requests for 256 queue pairs, reads the payload from host memory, and sends RC and UC SEND packets with LRH, GRH, BTH, ICRC and VCRC at one 64-byte beat per cycle. It is one flat level, `txe`, on ASAP7 with RVT and LVT cells only (no SLVT), at 850 MHz, with 18 SRAM macros.

![Routed layout of release 1.2 (run 23): SRAM macros, standard cells in the band and strips, clock tree](runs/txe_layout.png)

@@STATUS@@

**Releases 1.1 and 1.0.1 stay signed off** and buildable from their tags. Release 1.1 (tag `release-1.1`, commit `2f83687`) is functional ECO 1 on release 1.0.1's database, signed off with `--release` in run 20 and rebuilt by one clean `make signoff` in run 22. Release 1.0.1 (tag `release-1.0.1`, commit `6cc37ca`) is run 18. At those tags `make signoff` builds them as they were released. Their notes and figures are in `doc/release.rst` and `runs/`.

## RTL

The RTL was frozen at commit `9db40dd` for releases 1.0 to 1.1. Release 1.2 changes it for three defects that each have a bench run that fails on release 1.1 (`doc/design_review.rst`, rows 30 to 32): the fetch unit hands a packet to the header builder when it starts (`latency_gather`), the scheduler keeps a round-robin turn for each VL queue (`vl_interleave`), and the work-request head reads ahead and writes the PSN back in one cycle (`short_messages`, `empty_messages`, still missed with `SLOTS` at 4). Functional ECO 1's fix of the APB slave is part of the sources.

## Targets and results

Release 1.2's figures are from run 23 (`runs/23_release.rst`, `runs/23_signoff_report.txt`, `runs/23_own_checks.txt`, `runs/signoff.csv`), one `make signoff` from a clean checkout of commit `13b8976`. Release 1.1's are from run 20 (`runs/20_eco1.rst`).

@@TABLE@@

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
| `make short-messages` | the two rate runs that release 1.2 still misses with `SLOTS` at 4 (`short_messages`, `empty_messages`), outside sign-off; it fails while they miss |
| `make -f scripts/checks.mk selftest` | every bad-input test of the project's own checks, the port-register skew test included |
| `make -f scripts/checks.mk selftest-handoff` | the bad-input tests of the hand-off checks, after `make handoff` |
| `make -f scripts/checks.mk selftest-eco-vt` | the bad-input test of the threshold-voltage ECO stage, after `make route` |
| `make -f scripts/checks.mk compare-builds SECOND=DIR` | compares this build's stage databases with those of another build's design folder |
| `make model` | the Murphi models, outside CI |
| `make formal` | the module-level proof of the surviving descriptor-queue mutant, outside CI |

`.ci/run` installs what it uses and runs `make ci`. Functional ECO 1's targets (`eco/eco1.mk`, `eco/README.rst`) run at tag `release-1.1`, commit `2f83687`, where the Makefile includes them.

## Open items

- With `SLOTS` at 4, short messages miss the full rate: 256-byte single-packet messages leave one every 6.67 cycles (`tx` busy 75%) against 5, and zero-byte messages one every 5.38 cycles against 2 (`make short-messages`, `signoff/pending`). A message holds its slot 19 and 15 cycles from its send to its completion, and the three data credits would need at most 15 and 6; the second is out of reach of this pipeline (*TXE design specification*, section Slot hold time). With `SLOTS` at 16 a scratch build sent both at the full rate. This defect is mended only in part.
- @@DRCOPEN@@
- Coverage misses three branches: `txe_regs.sv` lines 209 and 223 and `txe_sched.sv` line 229 (*TXE design specification*, section Coverage). Line 223 was reached by release 1.1's bench and no longer is.
- One mutant survives the sign-off draw, `txe_vlq.sv:192`; `make formal` proves it equivalent at module level under two stated neighbour rules.
- The floorplan check's macro orientation test judges each macro by the mean position, at global placement, of the logic on its data and address nets. `u_qpc_mem1`, whose logic lies on both sides of it, passes by 2.4 um in release 1.2's placement, so a later change of the netlist can turn the verdict (`runs/23_release.rst`).
- Two reset behaviours of the APB slave are stated in the interface rather than fixed: the APB outputs are held low only from the fourth `pclk` edge of an APB reset, and a `MEM_COMMAND` write in progress when `rst_n` falls can take effect and still complete with `pslverr`.
- The resizing ECO (`make eco`) holds the other nets as special nets without special wires, which the router ignores, so its routing would short them as ECO 1's third run did; it stays outside `make signoff`.
- Placed cells are about 90% over the planned 48,000 (*TXE design specification*, section Sizes and margins).
- The SRAM macros have typical-corner views only, so their paths at SS and FF are estimates, and the GDS names their cells without layout.
