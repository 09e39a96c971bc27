# Sign-off and the project's own checks of the panel timing ECO
#
# The ECO's level lives in ECO_FLOW. Its checks are the release's check
# targets, run again by make with the ECO's folders, and -o keeps that make
# from rebuilding the ECO's database from stages that only the release has.

ECO_FLOW := $(ECO_BUILD)/flow
ECO_HANDOFF := build/handoff
ECO_VARS := FLOW_BUILD=$(ECO_FLOW) DESIGN_JSON=$(ECO_DESIGN) HANDOFF=$(ECO_HANDOFF) \
  CHECKS_BUILD=$(ECO_BUILD)/checks DFT_BUILD=$(ECO_BUILD)/dft
ECO_KEEP := -o $(ECO_FLOW)/final.odb -o $(ECO_FLOW)/final.gds -o $(ECO_FLOW)/final.def \
  -o $(ECO_FLOW)/final.v -o $(ECO_FLOW)/final.spef
ECO_MAKE = $(MAKE) --no-print-directory $(ECO_VARS) $(ECO_KEEP)
ECO_SIGNOFF_OUT = $(SIGNOFF_OUT)/edpb_chip_eco_panel_timing

# The release's own views and chain definitions stay beside its database;
# build/handoff is the ECO's.
RELEASE_HANDOFF := build/flow/handoff

ECO_CHECK_TARGETS := check-hold-buffers check-insertion reset-sim reset-sim-routed bist-sim scan-chains \
  scan-sim-routed

.PHONY: eco-handoff eco-signoff eco-signoff-bist eco-check-scan eco-check-bist-cycles eco-checks reset-sim-routed eco-bad-case \
  reset-sim-routed-bad handoff-files

handoff-files: $(HANDOFF_FILES) $(HANDOFF)/scan_chains.txt

eco-handoff: eco-gds
	$(ECO_MAKE) handoff-files

eco-signoff: eco-gds eco-handoff
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --out $(ECO_SIGNOFF_OUT)

# Power and IR drop of the ECO with BIST running on all seven macros, as
# signoff-bist does for the release
eco-signoff-bist:
	$(SIGNOFF) run signoff/edpb_chip_eco_bist.toml --only power,ir --out $(SIGNOFF_OUT)/edpb_chip_eco_bist

eco-check-scan:
	$(ECO_MAKE) check-scan SCAN_DB=$(ECO_FLOW)/final.odb

# BIST length from the bist run of the ECO's own sign-off
eco-check-bist-cycles:
	$(ECO_MAKE) check-bist-cycles BIST_LOG=$(ECO_SIGNOFF_OUT)/bench/run.test=bist.log

eco-checks:
	@failed=""; for target in $(ECO_CHECK_TARGETS); do \
	  echo "== $$target (ECO)"; $(ECO_MAKE) $$target || failed="$$failed $$target"; \
	done; \
	for target in eco-check-scan eco-check-bist-cycles; do \
	  echo "== $$target"; $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks: failed:$$failed"; exit 1; fi; \
	echo "eco-checks: all pass"

# four-state reset simulation of a level's routed netlist
reset-sim-routed:
	$(call need,$(ROUTED_NETLIST))
	RESET_SIM_NETLIST=$(ROUTED_NETLIST) bash scripts/reset_sim.sh $(CHECKS_BUILD)/reset_routed

# The ECO's bench on the frozen RTL must fail its runs at +0.1% (workload4)
# and on the 1,125-line frames at -0.1% (tall), which release 1.1 cannot pass.
ECO_BAD_DESIGN := $(ECO_BUILD)/frozen_rtl_design.json
ECO_BAD_OUT = $(SIGNOFF_OUT)/edpb_chip_eco_bad_case

eco-bad-case: eco-sources
	@$(PYTHON) scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) --frozen-rtl > $(ECO_BAD_DESIGN)
	@$(SIGNOFF) run signoff/edpb_chip_eco_bad_case.toml --only bench -j $(THREADS) --out $(ECO_BAD_OUT) \
	  > $(ECO_BUILD)/bad_case.log 2>&1; status=$$?; grep "^FAIL\|^PASS\|fail run\|^SIGNOFF" $(ECO_BUILD)/bad_case.log; \
	if [ $$status -ne 1 ]; then echo "expected the bench to fail on the frozen RTL, sign-off gave status $$status"; exit 1; fi; \
	grep -q "fail run/test=workload4: BENCH FAIL" $(ECO_BUILD)/bad_case.log && \
	grep -q "fail run/test=tall: BENCH FAIL" $(ECO_BUILD)/bad_case.log && \
	echo "eco-bad-case: the ECO's bench rejected release 1.1's panel timing at the input's bounds, as it must"
