# Functional ECO 1

eco1_default_goal := $(.DEFAULT_GOAL)

ECO1 := build/eco1
ECO1_SOURCE := $(ECO1)/src
ECO1_FROZEN := $(ECO1)/frozen_rtl
ECO1_PATCH := eco/txe_eco1.patch
ECO1_INPUTS := $(ECO1_PATCH) design.json tests/bench_run $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/* tests/cases/*))

# Relative to the repository root, as sign-off reads it
ECO1_PATHS := (.files, .inc, .bench.files, .bench.inc, .bench.data) |= map("$(ECO1_SOURCE)/" + .)

.PHONY: eco1-source eco1-reset-overlap eco1-reset-overlap-frozen eco1-checksum

# Redo the copies whenever the patch or a copied file changes in content, not only in time
$(ECO1)/inputs.sha256: eco1-checksum
	@true

eco1-checksum:
	@mkdir -p $(ECO1)
	@sha256sum $(ECO1_INPUTS) > $(ECO1)/inputs.new
	@cmp -s $(ECO1)/inputs.new $(ECO1)/inputs.sha256 || mv $(ECO1)/inputs.new $(ECO1)/inputs.sha256
	@rm -f $(ECO1)/inputs.new

# Copy the frozen sources, patch them, and point a design.json at the copies
$(ECO1)/design.json: $(ECO1)/inputs.sha256
	@echo "eco1: patching a copy of the sources in $(ECO1_SOURCE)"
	@rm -rf $(ECO1_SOURCE)
	@mkdir -p $(ECO1_SOURCE)/tests
	@cp -r rtl tb design.json $(ECO1_SOURCE)/
	@cp -r tests/cases tests/bench_run $(ECO1_SOURCE)/tests/
	@patch -p1 -s -d $(ECO1_SOURCE) < $(ECO1_PATCH)
	@jq '$(ECO1_PATHS)' $(ECO1_SOURCE)/design.json > $@.new
	@mv $@.new $@
	@echo "eco1: design in $@"

eco1-source: $(ECO1)/design.json

# The copied runner takes its own folder as the root, so it reads the patched design.json
eco1-reset-overlap: eco1-source
	@$(ECO1_SOURCE)/tests/bench_run --build ../bench +test=reset_overlap

# The patched bench on the frozen RTL, which shows the miss that the ECO removes
$(ECO1)/frozen_rtl.stamp: $(ECO1)/design.json
	@echo "eco1: patched bench with the frozen RTL in $(ECO1_FROZEN)"
	@rm -rf $(ECO1_FROZEN)
	@cp -r $(ECO1_SOURCE) $(ECO1_FROZEN)
	@rm -rf $(ECO1_FROZEN)/rtl
	@cp -r rtl $(ECO1_FROZEN)/
	@touch $@

eco1-reset-overlap-frozen: $(ECO1)/frozen_rtl.stamp
	@$(ECO1_FROZEN)/tests/bench_run --build ../bench_frozen_rtl +test=reset_overlap

# Synthesis and netlist edit, with the flow's settings when run on its own
ifndef CLOCK_PERIOD
include flow/config.mk
endif

ECO1_BASE ?= build/txe
ECO1_TECH := build/tech/tech.tcl build/tech/dont_use.txt
ECO1_FILES = $$(jq -r '.files | join(" ")' $(ECO1)/design.json)
ECO1_THREADS := 4

.PHONY: eco1-synth eco1-netlist

# Synthesize the patched copy with the released script and settings, again only when an input changes in content
eco1-synth: eco1-source
	@mkdir -p $(ECO1)/reports
	@files="$(ECO1_FILES)" && OUT=$(ECO1) REPORTS=$(ECO1)/reports RTL_FILES="$$files" CLOCK_PERIOD=$(CLOCK_PERIOD) \
	  SYNTH_ABC_SCRIPT=$(SYNTH_ABC_SCRIPT) SYNTH_NOABC=$(SYNTH_NOABC) \
	  python3 flow/stage.py eco1_synth --log $(ECO1)/logs/1_synth.log --in $(ECO1_TECH) flow/synth.tcl \
	  $(SYNTH_ABC_SCRIPT) $$files --key "$(CLOCK_PERIOD) $(SYNTH_NOABC)" --out $(ECO1)/1_synth.v -- yosys -c flow/synth.tcl

# Copy the changed registers' cones into the released final database
eco1-netlist: eco1-synth
	@python3 flow/stage.py eco1_netlist --log $(ECO1)/logs/2_netlist.log --in $(ECO1_TECH) flow/util.tcl \
	  flow/eco1_netlist.py $(ECO1_BASE)/6_final.odb $(ECO1_BASE)/1_synth.v $(ECO1)/1_synth.v $(ECO1_BASE)/scan_chains.json \
	  --out $(ECO1)/2_netlist.odb $(ECO1)/scan_chains.json $(ECO1)/netlist_changes.json \
	  -- openroad -python -no_splash -exit -threads $(ECO1_THREADS) flow/eco1_netlist.py \
	  $(ECO1_BASE)/6_final.odb $(ECO1_BASE)/1_synth.v $(ECO1)/1_synth.v $(ECO1_BASE)/scan_chains.json \
	  $(ECO1)/2_netlist.odb $(ECO1)/scan_chains.json $(ECO1)/netlist_changes.json
	@tail -n 12 $(ECO1)/logs/2_netlist.log

# Legalize, repair and route the edit with every released cell and wire held, then write the final views. Each
# routing round is a session of its own, and from the second round on a check session runs the router's
# checker on the last round first; flow/eco1.tcl exits with 3 when another session is needed.
.PHONY: eco1 eco1-views eco1-own-checks eco1-signoff
eco1: eco1-netlist
	@python3 flow/stage.py eco1 --log $(ECO1)/logs/3_eco1.log --in $(ECO1_TECH) flow/util.tcl flow/nets.tcl \
	  flow/txe.sdc constraints/txe_func.sdc flow/eco1.tcl flow/eco1_conflicts.py flow/eco1_hold.py flow/eco1_spef.py \
	  $(ECO1)/2_netlist.odb $(ECO1)/netlist_changes.json \
	  $(ECO1_BASE)/6_final.spef --key "$(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(ECO_ROUTE_ITERATIONS)" \
	  --out $(ECO1)/6_final.odb $(ECO1)/6_final.def $(ECO1)/6_final.v $(ECO1)/6_final_pg.v $(ECO1)/6_final.spef \
	  -- env ECO1=$(ECO1) ECO1_SPEF=$(ECO1_BASE)/6_final.spef bash -c 'for round in 1 2 3 4 5; do \
	  if [ $$round -gt 1 ]; then ECO1_ROUND=$$round ECO1_CHECK=1 openroad -no_init -no_splash -exit \
	  -threads $(THREADS) flow/eco1.tcl; status=$$?; test $$status = 3 || exit $$status; fi; \
	  ECO1_ROUND=$$round openroad -no_init -no_splash -exit -threads $(THREADS) flow/eco1.tcl; status=$$?; \
	  test $$status = 3 || exit $$status; done; exit 1'
	@grep "^eco1: " $(ECO1)/logs/3_eco1.log | tail -n 12
	@python3 flow/stage.py eco1_gds --log $(ECO1)/logs/4_gds.log --in flow/gds.sh $(ECO1)/6_final.def \
	  --out $(ECO1)/6_final.gds -- bash flow/gds.sh $(ECO1)
	@scripts/slvt_count $(ECO1)/6_final.odb $(ECO1)/6_final.gds
	@python3 flow/stage.py eco1_picture --log $(ECO1)/logs/5_picture.log --in flow/picture.py $(ECO1)/6_final.odb \
	  --out $(ECO1)/reports/6_final.png -- $(OPENROAD_PY) flow/picture.py $(ECO1)/6_final.odb $(ECO1)/reports/6_final.png --clock

# Hand-off views of the ECO database, written as for the block
eco1-views: eco1
	@$(MAKE) --no-print-directory handoff-views OUT=$(ECO1)

# The project's own checks on the ECO database: SLVT count, scan shift of all 16 chains, four-state reset and
# port slack at SS, TT and FF on the ECO sign-off run's parasitics
ECO1_OWN := $(ECO1)/reports/own
eco1-own-checks:
	@mkdir -p $(ECO1_OWN)
	@rm -f $(ECO1_OWN)/summary.txt $(ECO1_OWN)/*.status
	$(call eco1_check,slvt_count,scripts/slvt_count $(ECO1)/6_final.odb $(ECO1)/6_final.gds)
	$(call eco1_check,scan_shift,scripts/scan_shift $(ECO1)/6_final.v --chains $(ECO1)/scan_chains.json \
	  --work build/own/eco1_scan_shift --out $(ECO1_OWN)/scan_shift.json)
	$(call eco1_check,xprop_reset,scripts/xprop_reset --netlist $(ECO1)/6_final.v --work build/own/eco1_xprop)
	$(call eco1_check,port_slack,scripts/port_slack $(ECO1)/6_final.odb build/signoff/txe_eco1/parasitics \
	  build/own/eco1_port_slack $(CHECK_THREADS))
	@cat $(ECO1_OWN)/summary.txt
	@! grep -q FAIL $(ECO1_OWN)/summary.txt

define eco1_check
	@echo "eco1-own-checks: $(1)"
	@{ $(2) 2>&1; echo $$? > $(ECO1_OWN)/$(1).status; } | tee $(ECO1_OWN)/$(1).log
	@echo "$(1) $$(test "$$(cat $(ECO1_OWN)/$(1).status)" = 0 && echo PASS || echo FAIL)" >> $(ECO1_OWN)/summary.txt
endef

# Sign-off of ECO 1 on the block's database, with its views and own checks; fails on SIGNOFF FAIL or a failed check
eco1-signoff: eco1
	@status=0; \
	signoff run signoff/txe_eco1.toml --record || status=1; \
	$(MAKE) --no-print-directory eco1-views || status=1; \
	$(MAKE) --no-print-directory eco1-own-checks || status=1; \
	exit $$status


# The conflict finder of the ECO stage on a small DEF: an M1 wire across a cell, a VIA12 at a cell's edge, an M1
# patch on a cell and an M2 wire over a cell with signal pins are found; an M1 wire beside a cell, and an M2 wire
# and a VIA23 over a cell without signal pins, are not. A DEF without nets and a route that it cannot read must fail.
ECO1_CONFLICTS_TEST := build/selftest/eco1_conflicts
.PHONY: selftest-eco1-conflicts
selftest-eco1-conflicts:
	@mkdir -p $(ECO1_CONFLICTS_TEST)
	@python3 flow/eco1_conflicts.py tests/cases/eco1_conflicts.def tests/cases/eco1_conflicts_boxes.json \
	  $(ECO1_CONFLICTS_TEST)/good.txt
	@diff tests/cases/eco1_conflicts_expected.txt $(ECO1_CONFLICTS_TEST)/good.txt
	@sed '/^NETS/,/^END NETS/d' tests/cases/eco1_conflicts.def > $(ECO1_CONFLICTS_TEST)/no_nets.def
	@scripts/tests/expect_fail eco1_conflicts_no_nets "no NETS section" -- python3 flow/eco1_conflicts.py \
	  $(ECO1_CONFLICTS_TEST)/no_nets.def tests/cases/eco1_conflicts_boxes.json $(ECO1_CONFLICTS_TEST)/no_nets.txt
	@sed 's/VIA12/( 1 2 3 4 5 )/' tests/cases/eco1_conflicts.def > $(ECO1_CONFLICTS_TEST)/bad_point.def
	@scripts/tests/expect_fail eco1_conflicts_bad_point "cannot read a point of net via_on_cell" -- \
	  python3 flow/eco1_conflicts.py $(ECO1_CONFLICTS_TEST)/bad_point.def tests/cases/eco1_conflicts_boxes.json \
	  $(ECO1_CONFLICTS_TEST)/bad_point.txt
	@echo "selftest-eco1-conflicts: PASS"

.DEFAULT_GOAL := $(eco1_default_goal)
