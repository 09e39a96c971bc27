# Scan stitching after global placement, its checks, the shift simulation and
# the chain definitions of the routed netlist

DFT_BUILD ?= build/dft
HANDOFF ?= build/handoff

# database and netlist that the checks and the simulation read
SCAN_DB ?= $(FLOW_BUILD)/4_1_scan.odb
SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt

.PHONY: scan check-scan check-scan-bad scan-sim scan-sim-bad scan-chains-bad ci-dft handoff

# stitching
$(FLOW_BUILD)/4_1_scan.sum: $(FLOW_BUILD)/4_place.odb FORCE
	$(call content_sum,$(FLOW_BUILD)/4_place.odb $(COMMON) flow/scan_stitch.tcl)

$(FLOW_BUILD)/4_1_scan.odb: $(FLOW_BUILD)/4_1_scan.sum $(SRAM_SLOW_LIB)
	$(call run_stage,$(RUN_OPENROAD) flow/scan_stitch.tcl,$(FLOW_BUILD)/4_1_scan.log)
	@cat $(FLOW_BUILD)/4_1_scan.rpt

$(FLOW_BUILD)/scan_chains.txt: $(FLOW_BUILD)/4_1_scan.odb
	@test -s $@ || { echo "FAILED: the stitching stage wrote no $@"; exit 1; }

scan: $(FLOW_BUILD)/4_1_scan.odb

# chain checks on the stitched database, or on any later one given as SCAN_DB
check-scan: $(SCAN_DB) $(SRAM_SLOW_LIB)
	@mkdir -p $(DFT_BUILD)
	CHECK_SCAN_DB=$(SCAN_DB) $(RUN_OPENROAD) scripts/check_scan.tcl > $(DFT_BUILD)/check_scan.log 2>&1; \
	  status=$$?; grep -v "^\[INFO ODB-0227\]\|STA-121" $(DFT_BUILD)/check_scan.log; exit $$status

# A copy of the stitched database with one chain cut and one lockup latch
# bypassed: the check must fail with status 1 and name both.
SCAN_BAD := $(DFT_BUILD)/bad
$(SCAN_BAD)/4_1_scan.odb: $(FLOW_BUILD)/4_1_scan.odb tests/cases/scan_broken_chain.tcl $(SRAM_SLOW_LIB)
	@mkdir -p $(@D)
	CASE_DB=$< CASE_OUT=$@ $(RUN_OPENROAD) tests/cases/scan_broken_chain.tcl > $(SCAN_BAD)/edit.log 2>&1 || \
	  { tail -20 $(SCAN_BAD)/edit.log; exit 1; }

check-scan-bad: $(SCAN_BAD)/4_1_scan.odb
	@CHECK_SCAN_DB=$< $(RUN_OPENROAD) scripts/check_scan.tcl > $(SCAN_BAD)/check.log 2>&1; status=$$?; \
	grep -v "^\[INFO ODB-0227\]\|STA-121" $(SCAN_BAD)/check.log; \
	if [ $$status -ne 1 ]; then echo "expected the check to fail with status 1, got $$status"; exit 1; fi; \
	grep -q "FAIL: chain [0-5] ends at .* instead of the scan-out mux" $(SCAN_BAD)/check.log && \
	grep -q "FAIL: chain [0-5] changes from .* to .* without a lockup latch" $(SCAN_BAD)/check.log && \
	echo "check-scan-bad: the check rejected the broken chain and the missing lockup, as it must"

# shift simulation on the netlist written from SCAN_DB
scan-sim: $(SCAN_DB) $(SCAN_CHAINS) $(SRAM_SLOW_LIB)
	bash scripts/scan_sim.sh $(SCAN_DB) $(SCAN_CHAINS) $(DFT_BUILD)/sim

# The broken copy above must fail the simulation too.
scan-sim-bad: $(SCAN_BAD)/4_1_scan.odb $(SCAN_CHAINS)
	@bash scripts/scan_sim.sh $< $(SCAN_CHAINS) $(DFT_BUILD)/sim_bad > $(SCAN_BAD)/sim.log 2>&1; status=$$?; \
	tail -20 $(SCAN_BAD)/sim.log; \
	if [ $$status -ne 1 ]; then echo "expected the simulation to fail with status 1, got $$status"; exit 1; fi; \
	grep -q "FAIL: chain [0-5]" $(SCAN_BAD)/sim.log && \
	echo "scan-sim-bad: the simulation rejected the broken chain, as it must"

ci-dft: scan check-scan check-scan-bad scan-sim scan-sim-bad

# Chain definitions with the hand-off views, traced on the routed database
# rather than copied from stitching, since repair may have put buffers into
# the chains after it.
handoff: $(HANDOFF)/scan_chains.txt

$(HANDOFF)/scan_chains.txt: $(FLOW_BUILD)/final.odb scripts/scan_chains.tcl $(SRAM_SLOW_LIB)
	@mkdir -p $(@D)
	SCAN_CHAINS_DB=$< SCAN_CHAINS_OUT=$@ $(RUN_OPENROAD) scripts/scan_chains.tcl > $(HANDOFF)/scan_chains.log 2>&1 || \
	  { grep "^FAIL\|^scan_chains\|^Error" $(HANDOFF)/scan_chains.log; exit 1; }
	@grep "^chain\|^scan_chains" $(HANDOFF)/scan_chains.log

# A copy of the routed database with chain 0 cut after its 100th flop: the
# trace must fail with status 1, name the cut and write no definitions. It
# reads the routed database as it is and builds no stage.
SCAN_CHAINS_BAD := $(DFT_BUILD)/chains_bad
scan-chains-bad: $(SRAM_SLOW_LIB)
	@test -s $(FLOW_BUILD)/final.odb || { echo "FAIL: $(FLOW_BUILD)/final.odb is missing"; exit 1; }
	@mkdir -p $(SCAN_CHAINS_BAD)
	@rm -f $(SCAN_CHAINS_BAD)/scan_chains.txt
	@CASE_DB=$(FLOW_BUILD)/final.odb CASE_OUT=$(SCAN_CHAINS_BAD)/final.odb $(RUN_OPENROAD) tests/cases/scan_routed_cut.tcl \
	  > $(SCAN_CHAINS_BAD)/edit.log 2>&1 || { tail -20 $(SCAN_CHAINS_BAD)/edit.log; exit 1; }
	@SCAN_CHAINS_DB=$(SCAN_CHAINS_BAD)/final.odb SCAN_CHAINS_OUT=$(SCAN_CHAINS_BAD)/scan_chains.txt \
	  $(RUN_OPENROAD) scripts/scan_chains.tcl > $(SCAN_CHAINS_BAD)/trace.log 2>&1; status=$$?; \
	grep "^FAIL\|^scan_chains\|^Error" $(SCAN_CHAINS_BAD)/trace.log; \
	if [ $$status -ne 1 ]; then echo "expected the trace to fail with status 1, got $$status"; exit 1; fi; \
	grep -q "^FAIL: chain 0 ends after flop 100 " $(SCAN_CHAINS_BAD)/trace.log && \
	test ! -e $(SCAN_CHAINS_BAD)/scan_chains.txt && \
	echo "scan-chains-bad: the trace rejected the cut chain, as it must"
