# Own physical and gate-level checks

# Keep the including Makefile's default goal
checks_default_goal := $(.DEFAULT_GOAL)

OUT ?= build/txe
THREADS ?= 4

# Hold the checks to four threads, whatever the flow uses
CHECK_THREADS := $(if $(filter 1 2 3 4,$(THREADS)),$(THREADS),4)
OWN := $(OUT)/reports/own
SELFTEST := build/selftest
SELFTEST_ODB ?= $(OUT)/2_floorplan.odb
SELFTEST_NETLIST ?= $(OUT)/1_synth.v
SELFTEST_CTS_ODB ?= $(OUT)/4_cts.odb
ROUTE_ODB ?= $(OUT)/5_2_route.odb
EXPECT_FAIL := scripts/tests/expect_fail

# Masters that the flow frees from the don't-use list, each with its reason where it is set
LAYOUT_ALLOW ?=
ALLOW := $(foreach pattern,$(LAYOUT_ALLOW),--allow '$(pattern)')

# Run one check with its output kept in $(OWN), and record its status in the summary
define own_check
	@echo "own-checks: $(1)"
	@{ $(2) 2>&1; echo $$? > $(OWN)/$(1).status; } | tee $(OWN)/$(1).log
	@echo "$(1) $$(test "$$(cat $(OWN)/$(1).status)" = 0 && echo PASS || echo FAIL)" >> $(OWN)/summary.txt
endef

.PHONY: own-checks selftest selftest-layout selftest-skew selftest-xprop selftest-scan selftest-floorplan selftest-handoff selftest-eco-vt compare-builds

# Check commands on the final outputs
SLVT_CHECK := scripts/slvt_count $(OUT)/1_synth.v $(OUT)/3_place.odb $(OUT)/4_cts.odb $(ROUTE_ODB) $(OUT)/5_4_vt.odb \
  $(OUT)/6_final.odb $(OUT)/6_final.gds
LAYOUT_PLACE_CHECK := scripts/check_layout.py $(OUT)/3_place.odb $(ALLOW) --threads $(CHECK_THREADS) \
  --out $(OWN)/layout_place.json
LAYOUT_CTS_CHECK := scripts/check_layout.py $(OUT)/4_cts.odb $(ALLOW) --clock-tree yes --threads $(CHECK_THREADS) \
  --out $(OWN)/layout_cts.json
LAYOUT_FINAL_CHECK := scripts/check_layout.py $(OUT)/6_final.odb $(ALLOW) --clock-tree yes \
  --spef $(OUT)/6_final.spef --threads $(CHECK_THREADS) --out $(OWN)/layout_final.json
XPROP_CHECK := scripts/xprop_reset --netlist $(OUT)/6_final.v --work build/own/xprop
PARASITICS ?= build/signoff/txe/parasitics
PORT_SLACK := scripts/port_slack $(OUT)/6_final.odb $(PARASITICS) build/own/port_slack $(CHECK_THREADS)
SCAN_CHECK := scripts/scan_shift $(OUT)/6_final.v --chains $(OUT)/scan_chains.json --work build/own/scan_shift \
  --out $(OWN)/scan_shift.json

own-checks:
	@mkdir -p $(OWN)
	@rm -f $(OWN)/summary.txt $(OWN)/*.status
	$(call own_check,slvt_count,$(SLVT_CHECK))
	$(call own_check,layout_place,$(LAYOUT_PLACE_CHECK))
	$(call own_check,layout_cts,$(LAYOUT_CTS_CHECK))
	$(call own_check,layout_final,$(LAYOUT_FINAL_CHECK))
	$(call own_check,xprop_reset,$(XPROP_CHECK))
	$(call own_check,scan_shift,$(SCAN_CHECK))
	$(call own_check,port_slack,$(PORT_SLACK))
	@echo "own-checks: summary in $(OWN)/summary.txt"
	@cat $(OWN)/summary.txt
	@! grep -q FAIL $(OWN)/summary.txt

# Bad inputs, each of which its check must refuse
selftest: selftest-layout selftest-skew selftest-xprop selftest-scan selftest-floorplan
	@echo "selftest: PASS"

# A pending file that lists a passing item, and a placed design with a square die
selftest-floorplan: selftest-layout
	@{ cat signoff/pending; echo "floorplan_outline   planted row"; } > $(SELFTEST)/pending_stale
	@$(EXPECT_FAIL) floorplan_stale "FAIL outline: .*listed as a miss" -- \
	  openroad -python -no_splash -exit scripts/check_floorplan.py $(SELFTEST_ODB) $(OUT)/3_1_place_gp.odb \
	  $(SELFTEST)/pending_stale
	@$(EXPECT_FAIL) floorplan_square "FAIL outline" -- \
	  openroad -python -no_splash -exit scripts/check_floorplan.py $(SELFTEST_ODB) $(SELFTEST)/square.odb

selftest-layout:
	@mkdir -p $(SELFTEST)
	@openroad -python -no_splash -exit scripts/tests/bad_layout.py $(SELFTEST_ODB) \
	  $(SELFTEST)/square.odb $(SELFTEST)/banned.odb $(SELFTEST)/slvt.odb
	@scripts/check_layout.py $(SELFTEST_ODB) --threads $(CHECK_THREADS) --out $(SELFTEST)/layout_good.json
	@$(EXPECT_FAIL) layout_square "FAIL outline" -- \
	  scripts/check_layout.py $(SELFTEST)/square.odb --threads $(CHECK_THREADS) --out $(SELFTEST)/square.json
	@$(EXPECT_FAIL) layout_banned "FAIL cell set" -- \
	  scripts/check_layout.py $(SELFTEST)/banned.odb --threads $(CHECK_THREADS) --out $(SELFTEST)/banned.json
	@$(EXPECT_FAIL) layout_slvt "FAIL cell set.* 1 SLVT" -- \
	  scripts/check_layout.py $(SELFTEST)/slvt.odb --threads $(CHECK_THREADS) --out $(SELFTEST)/slvt.json
	@$(EXPECT_FAIL) layout_missing "missing input" -- \
	  scripts/check_layout.py $(SELFTEST)/absent.odb --out $(SELFTEST)/absent.json

selftest-skew:
	@mkdir -p $(SELFTEST)
	@openroad -python -no_splash -exit scripts/tests/late_clock.py $(SELFTEST_CTS_ODB) $(SELFTEST)/late_clock.odb
	@$(EXPECT_FAIL) layout_late_clock "FAIL skew: worst tx_valid" -- scripts/check_layout.py $(SELFTEST)/late_clock.odb \
	  --clock-tree yes --threads $(CHECK_THREADS) --out $(SELFTEST)/late_clock.json

selftest-xprop:
	@mkdir -p $(SELFTEST)
	@scripts/xprop_reset --work $(SELFTEST)/xprop_good
	@python3 scripts/tests/drop_reset.py rtl $(SELFTEST)/rtl_no_reset
	@$(EXPECT_FAIL) xprop_no_reset "UNKNOWN tx_valid" -- \
	  scripts/xprop_reset --rtl-dir $(SELFTEST)/rtl_no_reset --work $(SELFTEST)/xprop_no_reset
	@python3 scripts/tests/hold_flop.py $(SELFTEST_NETLIST) $(SELFTEST)/tx_valid_held.v tx_valid
	@$(EXPECT_FAIL) xprop_held "differ on tx_valid" -- \
	  scripts/xprop_reset --netlist $(SELFTEST)/tx_valid_held.v --work $(SELFTEST)/xprop_held

selftest-scan:
	@python3 scripts/tests/small_chains.py $(SELFTEST)/scan
	@scripts/scan_shift $(SELFTEST)/scan/small.v --chains $(SELFTEST)/scan/small_chains.json \
	  --work $(SELFTEST)/scan/good
	@$(EXPECT_FAIL) scan_swapped "chain_3 .*FAIL" -- scripts/scan_shift $(SELFTEST)/scan/small.v \
	  --chains $(SELFTEST)/scan/small_chains_swapped.json --work $(SELFTEST)/scan/swapped
	@$(EXPECT_FAIL) scan_si_moved "chain_5 .*FAIL" -- scripts/scan_shift $(SELFTEST)/scan/small_si_moved.v \
	  --chains $(SELFTEST)/scan/small_chains.json --work $(SELFTEST)/scan/si_moved
	@$(EXPECT_FAIL) scan_missing "missing input" -- scripts/scan_shift $(SELFTEST)/scan/small.v \
	  --chains $(SELFTEST)/scan/absent.json --work $(SELFTEST)/scan/missing

# Bad input of the threshold-voltage ECO stage, on the routed database and its parasitics: a hold path to an
# output port and one to a register pin, neither of which a swap can mend, must stop the stage with both named
VT_TEST := $(SELFTEST)/eco_vt

selftest-eco-vt:
	@mkdir -p $(VT_TEST)/reports
	@ln -sf $(abspath $(OUT)/5_2_route.odb) $(VT_TEST)/5_2_route.odb
	@ln -sf $(abspath $(OUT)/5_2_route.spef) $(VT_TEST)/5_2_route.spef
	@$(EXPECT_FAIL) eco_vt_unfixable \
	  "\A(?=[\s\S]*unfixed hold: \S+ ps from \S+ to tx_sop)(?=[\s\S]*unfixed hold: [^\n]* to u_hdr.bth)[\s\S]*ERROR FLW-0008" \
	  -- env OUT=$(VT_TEST) REPORTS=$(VT_TEST)/reports ECO_VT_SDC=tests/cases/eco_vt_unfixable.sdc \
	  openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) flow/eco_vt.tcl

# Two builds of one commit, stage database by stage database through detailed routing (SECOND is the other
# build's design folder)
SECOND ?=
compare-builds:
	@openroad -python -no_splash -exit -threads $(CHECK_THREADS) scripts/compare_builds.py $(OUT) $(SECOND)

# Bad inputs of the hand-off checks, on the final database and the views that make handoff wrote
HANDOFF_DIR ?= $(OUT)/handoff
HANDOFF_TEST := $(SELFTEST)/handoff

selftest-handoff:
	@mkdir -p $(HANDOFF_TEST)
	@python3 scripts/tests/bad_gds.py $(HANDOFF_TEST)/gds
	@scripts/check_gds $(HANDOFF_TEST)/gds/good.gds --def $(HANDOFF_TEST)/gds/good.def --allow-empty "fake.*" \
	  --empty-list $(HANDOFF_TEST)/gds/good_cells.txt
	@$(EXPECT_FAIL) gds_cells "NAND2x1_ASAP7_75t_R: 1 in the DEF, 0 in the GDS" -- scripts/check_gds \
	  $(HANDOFF_TEST)/gds/bad.gds --def $(HANDOFF_TEST)/gds/bad.def --allow-empty "fake.*" \
	  --empty-list $(HANDOFF_TEST)/gds/bad_cells.txt
	@sed '/^source /d' constraints/txe_func.sdc > $(HANDOFF_TEST)/helper_missing.sdc
	@$(EXPECT_FAIL) sdc_helper_missing "invalid command name" -- scripts/check_sdc $(HANDOFF_TEST)/helper_missing.sdc \
	  --threads $(CHECK_THREADS)
	@$(EXPECT_FAIL) sdc_helper_sourced "txe_func.sdc:[0-9]+: source" -- scripts/check_sdc constraints/txe_func.sdc \
	  --threads $(CHECK_THREADS)
	@python3 scripts/tests/small_chains.py $(HANDOFF_TEST)/scan
	@python3 flow/scan_views.py $(HANDOFF_TEST)/scan/small.v $(HANDOFF_TEST)/scan/small_chains.json \
	  --stil $(HANDOFF_TEST)/scan/good.stil --table $(HANDOFF_TEST)/scan/good.txt
	@$(EXPECT_FAIL) scan_views_swapped "chain_3: " -- python3 flow/scan_views.py $(HANDOFF_TEST)/scan/small.v \
	  $(HANDOFF_TEST)/scan/small_chains_swapped.json --stil $(HANDOFF_TEST)/scan/swapped.stil \
	  --table $(HANDOFF_TEST)/scan/swapped.txt
	@$(EXPECT_FAIL) scan_views_si_moved "chain_5: " -- python3 flow/scan_views.py $(HANDOFF_TEST)/scan/small_si_moved.v \
	  $(HANDOFF_TEST)/scan/small_chains.json --stil $(HANDOFF_TEST)/scan/moved.stil --table $(HANDOFF_TEST)/scan/moved.txt
	@openroad -python -no_splash -exit scripts/tests/move_pin.py $(OUT)/6_final.odb $(HANDOFF_TEST)/moved_pin.odb
	@$(EXPECT_FAIL) lef_moved_pin "fc_valid is on M4 at the north edge" -- openroad -python -no_splash -exit \
	  -threads $(CHECK_THREADS) flow/abstract.py $(HANDOFF_TEST)/moved_pin.odb $(HANDOFF_TEST)/moved.lef \
	  $(HANDOFF_TEST)/moved_pins.txt
	@python3 scripts/tests/shift_arc.py $(HANDOFF_DIR)/txe_ss.lib $(HANDOFF_TEST)/txe_ss_shifted.lib
	@$(EXPECT_FAIL) model_shifted "tx_valid output on clk: model" -- scripts/compare_model \
	  $(HANDOFF_TEST)/txe_ss_shifted.lib --corner slow --sdc $(HANDOFF_DIR)/txe_func.sdc --work $(HANDOFF_TEST)/work \
	  --out $(HANDOFF_TEST)/model_shifted.json --threads $(CHECK_THREADS)

.DEFAULT_GOAL := $(checks_default_goal)
