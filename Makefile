# Send engine build

include flow/config.mk
# The hold delay cells, which the platform's don't-use list bars, are freed for hold repair in flow/cts.tcl
LAYOUT_ALLOW := HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
# The LVT twin of the smallest filler fills gaps beside LVT cells, as flow/detail_route.tcl places it
LAYOUT_ALLOW += FILLERxp5_ASAP7_75t_L
-include scripts/checks.mk

OUT := build/$(DESIGN)
LOGS := $(OUT)/logs
REPORTS := $(OUT)/reports
TECH := build/tech/tech.tcl build/tech/dont_use.txt
STAGE := python3 flow/stage.py
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_PY := openroad -python -no_splash -exit -threads $(THREADS)
OPENROAD_GUI := env QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit -threads $(THREADS)
RTL_FILES := $(shell python3 flow/rtl_files.py)
FLOW_SDC := flow/txe.sdc constraints/txe_func.sdc

export OUT REPORTS RTL_FILES CLOCK_PERIOD THREADS
export SYNTH_ABC_SCRIPT SYNTH_NOABC
export CORE_UTILIZATION CORE_ASPECT DIE_SIZE CORE_MARGIN MACRO_CHANNEL MACRO_HALO PLACE_DENSITY
export SIGNAL_LAYERS CLOCK_LAYERS SUPPLY_PIN_LAYER ROUTE_ADJUSTMENTS ROUTE_ITERATIONS

.PHONY: tech synth floorplan global_place place ci-flow

tech:
	@$(STAGE) tech --log build/tech/logs/tech.log --in flow/tech/build.py \
	  --out $(TECH) -- python3 flow/tech/build.py build/tech

synth: tech
	@mkdir -p $(REPORTS)
	@$(STAGE) synth --log $(LOGS)/1_synth.log --in $(TECH) flow/synth.tcl $(SYNTH_ABC_SCRIPT) $(RTL_FILES) \
	  --key "$(CLOCK_PERIOD) $(SYNTH_NOABC)" --out $(OUT)/1_synth.v -- yosys -c flow/synth.tcl
	@scripts/slvt_count $(OUT)/1_synth.v

# Cells and flops by unit, from a synthesis that keeps every module instance apart.
# SIZE_SLOTS overrides SLOTS, and SIZE_FLATTEN names instances to flatten into their parents.
SIZE_SLOTS ?=
SIZE_FLATTEN ?=
SIZE_OUT := build/size
export SIZE_SLOTS SIZE_FLATTEN SIZE_OUT

.PHONY: size
size: synth
	@mkdir -p $(SIZE_OUT)
	@$(STAGE) size --log $(SIZE_OUT)/logs/synth_units.log --in $(TECH) flow/synth_units.tcl $(SYNTH_ABC_SCRIPT) \
	  $(RTL_FILES) --key "$(CLOCK_PERIOD) $(SYNTH_NOABC) $(SIZE_SLOTS) $(SIZE_FLATTEN)" --out $(SIZE_OUT)/stat.json \
	  -- yosys -c flow/synth_units.tcl
	@python3 flow/size_table.py $(SIZE_OUT)/stat.json $(if $(SIZE_SLOTS),,$(OUT)/1_synth.v)

floorplan: synth
	@$(STAGE) scan --log $(LOGS)/2_1_scan.log --in $(TECH) flow/util.tcl flow/scan_replace.py $(OUT)/1_synth.v \
	  --out $(OUT)/2_1_scan.odb -- $(OPENROAD_PY) flow/scan_replace.py $(OUT)/1_synth.v $(OUT)/2_1_scan.odb
	@$(STAGE) macros --log $(LOGS)/2_2_macros.log --in $(TECH) flow/util.tcl flow/floorplan.py $(OUT)/2_1_scan.odb \
	  --key "$(DIE_SIZE) $(CORE_MARGIN) $(MACRO_CHANNEL) $(MACRO_HALO)" \
	  --out $(OUT)/2_2_macros.odb -- $(OPENROAD_PY) flow/floorplan.py $(OUT)/2_1_scan.odb $(OUT)/2_2_macros.odb
	@$(STAGE) pdn --log $(LOGS)/2_3_pdn.log --in $(TECH) flow/util.tcl flow/pdn.tcl $(OUT)/2_2_macros.odb \
	  --key "$(MACRO_HALO) $(SUPPLY_PIN_LAYER)" --out $(OUT)/2_floorplan.odb -- $(OPENROAD) flow/pdn.tcl
	@$(STAGE) floorplan_picture --log $(LOGS)/2_4_picture.log --in flow/picture.py $(OUT)/2_floorplan.odb \
	  --out $(REPORTS)/2_floorplan.png -- $(OPENROAD_PY) flow/picture.py $(OUT)/2_floorplan.odb $(REPORTS)/2_floorplan.png

global_place: floorplan
	@$(STAGE) global_place --log $(LOGS)/3_1_global_place.log --in $(TECH) flow/util.tcl $(FLOW_SDC) \
	  flow/global_place.tcl flow/scan_enable_tree.tcl $(OUT)/2_floorplan.odb --key "$(PLACE_DENSITY) $(SIGNAL_LAYERS) $(CLOCK_LAYERS)" \
	  --out $(OUT)/3_1_place_gp.odb -- $(OPENROAD) flow/global_place.tcl

place: global_place
	@$(STAGE) resize --log $(LOGS)/3_2_resize.log --in $(TECH) flow/util.tcl $(FLOW_SDC) flow/resize.tcl \
	  $(OUT)/3_1_place_gp.odb --out $(OUT)/3_2_place_resized.odb -- $(OPENROAD) flow/resize.tcl
	@$(STAGE) detail_place --log $(LOGS)/3_3_detail_place.log --in $(TECH) flow/util.tcl $(FLOW_SDC) \
	  flow/detail_place.tcl $(OUT)/3_2_place_resized.odb \
	  --out $(OUT)/3_place.odb -- $(OPENROAD) flow/detail_place.tcl
	@$(STAGE) picture --log $(LOGS)/3_4_picture.log --in flow/picture.py $(OUT)/3_place.odb \
	  --out $(REPORTS)/3_place.png -- $(OPENROAD_PY) flow/picture.py $(OUT)/3_place.odb $(REPORTS)/3_place.png
	@scripts/slvt_count $(OUT)/3_place.odb

# Scan chains stitched by location, and the scan netlist
scan: place
	@$(STAGE) scan_stitch --log $(LOGS)/3_5_scan_stitch.log --in $(TECH) flow/util.tcl flow/scan_stitch.py \
	  $(OUT)/3_place.odb --out $(OUT)/3_5_scan.odb $(OUT)/scan_chains.json \
	  -- $(OPENROAD_PY) flow/scan_stitch.py $(OUT)/3_place.odb $(OUT)/3_5_scan.odb $(OUT)/scan_chains.json
	@$(STAGE) scan_netlist --log $(LOGS)/3_6_scan_netlist.log --in $(OUT)/3_5_scan.odb --out $(OUT)/3_5_scan.v \
	  -- $(OPENROAD_PY) flow/write_netlist.py $(OUT)/3_5_scan.odb $(OUT)/3_5_scan.v
	@scripts/slvt_count $(OUT)/3_5_scan.odb

cts: scan
	@$(STAGE) cts --log $(LOGS)/4_cts.log --in $(TECH) flow/util.tcl $(FLOW_SDC) flow/cts.tcl $(OUT)/3_5_scan.odb \
	  --key "$(CLOCK_LAYERS)" --out $(OUT)/4_cts.odb -- $(OPENROAD) flow/cts.tcl
	@scripts/slvt_count $(OUT)/4_cts.odb

global_route: cts
	@$(STAGE) global_route --log $(LOGS)/5_1_global_route.log --in $(TECH) flow/util.tcl $(FLOW_SDC) \
	  flow/global_route.tcl $(OUT)/4_cts.odb --key "$(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(ROUTE_ADJUSTMENTS)" \
	  --out $(OUT)/5_1_grt_route.odb $(REPORTS)/5_1_congestion.csv -- $(OPENROAD_GUI) flow/global_route.tcl
	@$(STAGE) congestion_picture --log $(LOGS)/5_1_picture.log --in flow/picture.py $(OUT)/5_1_grt_route.odb \
	  $(REPORTS)/5_1_congestion.csv --out $(REPORTS)/5_1_congestion.png -- $(OPENROAD_PY) flow/picture.py \
	  $(OUT)/5_1_grt_route.odb $(REPORTS)/5_1_congestion.png --congestion $(REPORTS)/5_1_congestion.csv
	@$(STAGE) global_route_repair --log $(LOGS)/5_1_global_route_repair.log --in $(TECH) flow/util.tcl $(FLOW_SDC) \
	  flow/global_route_repair.tcl $(OUT)/5_1_grt_route.odb --key "$(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(ROUTE_ADJUSTMENTS)" \
	  --out $(OUT)/5_1_grt.odb -- $(OPENROAD) flow/global_route_repair.tcl

route: global_route
	@$(STAGE) detail_route --log $(LOGS)/5_2_detail_route.log --in $(TECH) flow/util.tcl $(FLOW_SDC) \
	  flow/detail_route.tcl $(OUT)/5_1_grt.odb --key "$(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(ROUTE_ITERATIONS)" \
	  --out $(OUT)/5_2_route.odb -- openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/detail_route.tcl
	@scripts/slvt_count $(OUT)/5_2_route.odb

# Timing ECO on the routed database, on parasitics of its own extraction or from ECO_PARASITICS, a folder
# with SS.spef and FF.spef that sign-off extracted from this same routed database
ECO_PARASITICS ?=
ECO_SPEF_SLOW := $(if $(ECO_PARASITICS),$(ECO_PARASITICS)/SS.spef,$(OUT)/5_2_route.spef)
ECO_SPEF_FAST := $(if $(ECO_PARASITICS),$(ECO_PARASITICS)/FF.spef,$(OUT)/5_2_route.spef)
export ECO_SPEF_SLOW ECO_SPEF_FAST ECO_ROUTE_ITERATIONS

eco: route
ifeq ($(ECO_PARASITICS),)
	@$(STAGE) eco_parasitics --log $(LOGS)/5_3_eco_parasitics.log --in $(TECH) flow/util.tcl flow/nets.tcl flow/eco_parasitics.tcl \
	  $(OUT)/5_2_route.odb --out $(OUT)/5_2_route.spef -- $(OPENROAD) flow/eco_parasitics.tcl
endif
	@$(STAGE) eco --log $(LOGS)/5_3_eco.log --in $(TECH) flow/util.tcl flow/nets.tcl $(FLOW_SDC) flow/eco.tcl $(OUT)/5_2_route.odb \
	  $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) --key "$(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(ECO_ROUTE_ITERATIONS)" \
	  --out $(OUT)/5_3_eco.odb $(OUT)/5_3_eco.spef -- $(OPENROAD) flow/eco.tcl
	@scripts/slvt_count $(OUT)/5_3_eco.odb

# The resizing ECO above stays out of the final stage's path. Its detailed_route crashed with signal 11 in the
# router's database update (setAccessPoint) in run 12, and the fix of run 19 has not been run on the full block.

# Threshold-voltage swaps on the routed database, timed on its extracted wires
.PHONY: eco_vt
eco_vt: route
	@$(STAGE) eco_parasitics --log $(LOGS)/5_3_eco_parasitics.log --in $(TECH) flow/util.tcl flow/nets.tcl flow/eco_parasitics.tcl \
	  $(OUT)/5_2_route.odb --out $(OUT)/5_2_route.spef -- $(OPENROAD) flow/eco_parasitics.tcl
	@$(STAGE) eco_vt --log $(LOGS)/5_4_eco_vt.log --in $(TECH) flow/util.tcl flow/nets.tcl $(FLOW_SDC) flow/eco_vt.tcl \
	  $(OUT)/5_2_route.odb $(OUT)/5_2_route.spef --out $(OUT)/5_4_vt.odb -- $(OPENROAD) flow/eco_vt.tcl
	@scripts/slvt_count $(OUT)/5_4_vt.odb

final: eco_vt
	@$(STAGE) final --log $(LOGS)/6_final.log --in $(TECH) flow/util.tcl flow/nets.tcl $(FLOW_SDC) flow/final.tcl \
	  $(OUT)/5_4_vt.odb --out $(OUT)/6_final.odb $(OUT)/6_final.def $(OUT)/6_final.v $(OUT)/6_final.spef \
	  -- $(OPENROAD) flow/final.tcl
	@$(STAGE) gds --log $(LOGS)/6_gds.log --in flow/gds.sh $(OUT)/6_final.def --out $(OUT)/6_final.gds \
	  -- bash flow/gds.sh $(OUT)
	@$(STAGE) final_picture --log $(LOGS)/6_picture.log --in flow/picture.py $(OUT)/6_final.odb \
	  --out $(REPORTS)/6_final.png -- $(OPENROAD_PY) flow/picture.py $(OUT)/6_final.odb $(REPORTS)/6_final.png --clock
	@$(STAGE) gds_picture --log $(LOGS)/6_gds_picture.log --in flow/gds_picture.py $(OUT)/6_final.gds \
	  --out $(REPORTS)/6_final_routed.png -- klayout -zz -rd gds=$(OUT)/6_final.gds -rd png=$(REPORTS)/6_final_routed.png \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -r flow/gds_picture.py
	@scripts/slvt_count $(OUT)/6_final.odb $(OUT)/6_final.gds

# Hand-off views of the final block, in one folder
HANDOFF := $(OUT)/handoff
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)
HANDOFF_PYTHON := openroad -python -no_splash -exit -threads $(CHECK_THREADS)
export HANDOFF

handoff: final
	@$(MAKE) --no-print-directory handoff-views

# The views alone, from the final files of $(OUT), also for an ECO's database
handoff-views:
	@mkdir -p $(HANDOFF)/reports $(HANDOFF)/work
	@$(STAGE) handoff_gds --log $(LOGS)/7_1_handoff_gds.log --in scripts/check_gds $(OUT)/6_final.gds $(OUT)/6_final.def \
	  --out $(HANDOFF)/txe.gds $(HANDOFF)/txe_gds_cells.txt -- bash -c 'cp $(OUT)/6_final.gds $(HANDOFF)/txe.gds \
	  && scripts/check_gds $(HANDOFF)/txe.gds --def $(OUT)/6_final.def --allow-empty "fake.*" \
	  --empty-list $(HANDOFF)/txe_gds_cells.txt && scripts/slvt_count $(HANDOFF)/txe.gds'
	@$(STAGE) handoff_lef --log $(LOGS)/7_2_handoff_lef.log --in $(TECH) flow/util.tcl flow/abstract.py \
	  $(OUT)/6_final.odb --out $(HANDOFF)/txe.lef $(HANDOFF)/txe_pins.txt \
	  -- $(HANDOFF_PYTHON) flow/abstract.py $(OUT)/6_final.odb $(HANDOFF)/txe.lef $(HANDOFF)/txe_pins.txt
	@$(STAGE) handoff_sdc --log $(LOGS)/7_3_handoff_sdc.log --in $(TECH) flow/util.tcl flow/handoff_sdc.tcl \
	  scripts/check_sdc constraints/txe_func.sdc constraints/txe_shift.sdc $(OUT)/6_final.odb $(OUT)/6_final.spef \
	  $(OUT)/6_final.v --out $(HANDOFF)/txe_func.sdc $(HANDOFF)/txe_shift.sdc \
	  -- bash -c 'for mode in func shift; do MODE=$$mode $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl || exit 1; done \
	  && scripts/check_sdc $(HANDOFF)/txe_func.sdc $(HANDOFF)/txe_shift.sdc --spef $(OUT)/6_final.spef \
	  --threads $(CHECK_THREADS)'
	@$(STAGE) handoff_lib --log $(LOGS)/7_4_handoff_lib.log --in $(TECH) flow/util.tcl flow/views.tcl \
	  $(HANDOFF)/txe_func.sdc $(OUT)/6_final.odb $(OUT)/6_final.spef \
	  --out $(HANDOFF)/txe_ss.lib $(HANDOFF)/txe_tt.lib $(HANDOFF)/txe_ff.lib \
	  -- bash -c 'for corner in slow typical fast; do CORNER=$$corner $(HANDOFF_OPENROAD) flow/views.tcl || exit 1; done'
	@$(STAGE) handoff_compare --log $(LOGS)/7_5_handoff_compare.log --in scripts/compare_model scripts/liberty_arcs.py \
	  $(HANDOFF)/txe_ss.lib $(HANDOFF)/txe_tt.lib $(HANDOFF)/txe_ff.lib $(HANDOFF)/txe_func.sdc $(OUT)/6_final.odb \
	  $(OUT)/6_final.spef \
	  --out $(HANDOFF)/reports/model_ss.json $(HANDOFF)/reports/model_tt.json $(HANDOFF)/reports/model_ff.json \
	  -- bash -c 'for corner in ss:slow tt:typical ff:fast; do scripts/compare_model $(HANDOFF)/txe_$${corner%%:*}.lib \
	  --corner $${corner##*:} --sdc $(HANDOFF)/txe_func.sdc --work $(HANDOFF)/work \
	  --out $(HANDOFF)/reports/model_$${corner%%:*}.json --threads $(CHECK_THREADS) || exit 1; done'
	@$(STAGE) handoff_clocks --log $(LOGS)/7_6_handoff_clocks.log --in scripts/clock_report scripts/check_layout.py \
	  $(HANDOFF)/txe_func.sdc $(OUT)/6_final.odb $(OUT)/6_final.spef \
	  --out $(HANDOFF)/reports/clock_report.json $(HANDOFF)/reports/clock_report.txt \
	  -- scripts/clock_report --sdc $(HANDOFF)/txe_func.sdc --out $(HANDOFF)/reports/clock_report.json \
	  --threads $(CHECK_THREADS)
	@$(STAGE) handoff_scan --log $(LOGS)/7_7_handoff_scan.log --in flow/scan_views.py $(OUT)/6_final.v \
	  $(OUT)/scan_chains.json --out $(HANDOFF)/txe.v $(HANDOFF)/txe_scan.stil $(HANDOFF)/txe_scan_chains.txt \
	  -- bash -c 'python3 flow/scan_views.py $(OUT)/6_final.v $(OUT)/scan_chains.json --stil $(HANDOFF)/txe_scan.stil \
	  --table $(HANDOFF)/txe_scan_chains.txt && cp $(OUT)/6_final.v $(HANDOFF)/txe.v'
	@$(STAGE) handoff_netlists --log $(LOGS)/7_8_handoff_netlists.log --in $(OUT)/6_final_pg.v $(OUT)/6_final.spef \
	  --out $(HANDOFF)/txe_pg.v $(HANDOFF)/txe.spef \
	  -- bash -c 'cp $(OUT)/6_final_pg.v $(HANDOFF)/txe_pg.v && cp $(OUT)/6_final.spef $(HANDOFF)/txe.spef'
	@cd $(HANDOFF) && sha256sum txe.gds txe_gds_cells.txt txe.lef txe_pins.txt txe_ss.lib txe_tt.lib txe_ff.lib \
	  txe_func.sdc txe_shift.sdc txe.v txe_pg.v txe_scan.stil txe_scan_chains.txt txe.spef > manifest.txt
	@echo "handoff: views in $(HANDOFF), listed in $(HANDOFF)/manifest.txt"

# Whole sign-off from a clean checkout to GDS, with the hand-off views and the project's own checks.
# The views and the own checks are built after a failing verdict too, and the target then fails.
.PHONY: scan cts global_route route eco final handoff handoff-views signoff
signoff: final
	@status=0; \
	signoff run signoff/txe.toml --record || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: txe FAIL, see the verdict and own-checks above"; fi; \
	exit $$status

# Flow through global placement, with the floorplan, SLVT and early sign-off checks
ci-flow: global_place
	@$(OPENROAD_PY) scripts/check_floorplan.py $(OUT)/2_floorplan.odb $(OUT)/3_1_place_gp.odb
	@scripts/slvt_count $(OUT)/1_synth.v $(OUT)/3_1_place_gp.odb
	@signoff run signoff/txe.toml --early $(OUT)/3_1_place_gp.odb

# Lock, design, bench, mutants and coverage of the sign-off command
.PHONY: function ci model
function:
	@signoff run signoff/txe.toml --only lock,design,bench,mutants,coverage --out build/signoff/function

# Test command of the project, as CI runs it
ci: function ci-flow
	@$(MAKE) --no-print-directory selftest-layout selftest-xprop selftest-scan selftest-floorplan

# Rate of zero-byte messages with SLOTS at 4, a listed miss in signoff/pending, outside CI and sign-off
.PHONY: empty-messages latency-rate
empty-messages:
	@tests/bench_run --build build/bench_rates +test=empty_messages

# Rate of 256-byte messages with SLOTS at 4 at DMA latencies of 8, 30 and 60, alone (sign-off runs it too)
latency-rate:
	@tests/bench_run --build build/bench_rates +test=latency_rate

# Murphi models of credit flow control and packet order, outside CI
model:
	@$(MAKE) -f model/Makefile

# Equivalence of the surviving descriptor queue mutant, outside CI
.PHONY: formal
formal:
	@tests/formal/vlq_equivalence
