# Checks of the specification's targets on the databases in FLOW_BUILD
#
# The checks read what is there and build no stage: a missing database or
# log fails them. Each one has a -bad target that runs it on a broken input
# and passes only if the check fails as it must.

CHECKS_BUILD ?= build/checks
CHECK_CORNERS := slow typ fast
ROUTED_DB := $(FLOW_BUILD)/final.odb
ROUTED_NETLIST := $(FLOW_BUILD)/final.v

# OpenROAD's banner and the libraries' warnings
QUIET_LOG := grep -v "^OpenROAD \|^Features \|^This program \|^Components \|^\[INFO ODB-0227\]\|^\[INFO ORD-0030\]\|^\[WARNING STA-1"

# $(call need,FILES): stop on a missing input rather than build it
need = @for file in $(1); do test -s $$file || { echo "FAIL: $$file is missing"; exit 1; }; done

CHECK_TARGETS := check-hold-buffers check-insertion check-floorplan-targets check-bist-cycles \
  reset-sim bist-sim scan-chains scan-sim-routed check-tm2-space

.PHONY: check-targets check-targets-bad $(CHECK_TARGETS) $(addsuffix -bad,$(CHECK_TARGETS)) \
  reset-sim-routed handoff-files

# the hand-off views with the chain definitions traced on the routed netlist
handoff-files: $(HANDOFF_FILES) $(HANDOFF)/scan_chains.txt

# four-state reset simulation of the routed netlist
reset-sim-routed:
	$(call need,$(ROUTED_NETLIST))
	RESET_SIM_NETLIST=$(ROUTED_NETLIST) bash scripts/reset_sim.sh $(CHECKS_BUILD)/reset_routed

check-targets:
	@failed=""; for target in $(CHECK_TARGETS); do \
	  echo "== $$target"; $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-targets: failed:$$failed"; exit 1; fi; \
	echo "check-targets: all pass"

check-targets-bad:
	@failed=""; for target in $(addsuffix -bad,$(CHECK_TARGETS)); do \
	  echo "== $$target"; $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-targets-bad: failed:$$failed"; exit 1; fi; \
	echo "check-targets-bad: every check failed its bad case"

# hold buffers under 8% of the standard-cell area
check-hold-buffers: $(SRAM_SLOW_LIB)
	$(call need,$(ROUTED_DB))
	@mkdir -p $(CHECKS_BUILD)
	@CHECK_DB=$(ROUTED_DB) CHECK_LOGS="$(FLOW_BUILD)/5_cts.log $(FLOW_BUILD)/6_grt.log" \
	  $(RUN_OPENROAD) scripts/check_hold_buffers.tcl > $(CHECKS_BUILD)/hold_buffers.log 2>&1; \
	  status=$$?; $(QUIET_LOG) $(CHECKS_BUILD)/hold_buffers.log; exit $$status

HOLD_BAD := $(CHECKS_BUILD)/hold_bad
check-hold-buffers-bad: $(SRAM_SLOW_LIB)
	$(call need,$(ROUTED_DB))
	@mkdir -p $(HOLD_BAD)
	@CASE_DB=$(ROUTED_DB) CASE_OUT=$(HOLD_BAD)/final.odb $(RUN_OPENROAD) tests/cases/hold_buffer_excess.tcl \
	  > $(HOLD_BAD)/edit.log 2>&1 || { tail -20 $(HOLD_BAD)/edit.log; exit 1; }
	@CHECK_DB=$(HOLD_BAD)/final.odb $(RUN_OPENROAD) scripts/check_hold_buffers.tcl > $(HOLD_BAD)/check.log 2>&1; \
	status=$$?; $(QUIET_LOG) $(HOLD_BAD)/check.log; \
	if [ $$status -ne 1 ]; then echo "expected the check to fail with status 1, got $$status"; exit 1; fi; \
	grep -q "^FAIL: hold buffers take" $(HOLD_BAD)/check.log && \
	echo "check-hold-buffers-bad: the check rejected the extra hold buffers, as it must"

# Link clock insertion at each corner, one session each, on the routed
# database with that corner's parasitics (the hand-off's scaled copies).
check-insertion: $(CORNER_VIEWS)
	$(call need,$(ROUTED_DB) $(foreach corner,$(CHECK_CORNERS),$(FLOW_BUILD)/final_$(corner).spef))
	@mkdir -p $(CHECKS_BUILD)
	@status=0; for corner in $(CHECK_CORNERS); do \
	  log=$(CHECKS_BUILD)/insertion_$$corner.log; \
	  REPORT_DB=final.odb CORNER=$$corner REPORT_SPEF=$(FLOW_BUILD)/final_$$corner.spef \
	    $(RUN_OPENROAD) flow/clock_report.tcl > $$log 2>&1; result=$$?; \
	  grep "^link clock\|^FAIL" $$log; \
	  grep -q "^link clock insertion .* at $$corner, " $$log || { [ $$result -ne 0 ] || result=2; }; \
	  [ $$result -le $$status ] || status=$$result; \
	done; exit $$status

# The slow corner's parasitics with every wire's R and C five times over must
# put the insertion over the limit.
INSERTION_BAD := $(CHECKS_BUILD)/insertion_bad
check-insertion-bad: $(CORNER_VIEWS)
	$(call need,$(ROUTED_DB) $(FLOW_BUILD)/final_slow.spef)
	@mkdir -p $(INSERTION_BAD)
	@sed -f tests/cases/spef_heavy_wires.sed $(FLOW_BUILD)/final_slow.spef > $(INSERTION_BAD)/final_slow.spef
	@grep -q "^\*R_UNIT 5 OHM" $(INSERTION_BAD)/final_slow.spef || { echo "the case did not scale the SPEF"; exit 1; }
	@REPORT_DB=final.odb CORNER=slow REPORT_SPEF=$(INSERTION_BAD)/final_slow.spef \
	  $(RUN_OPENROAD) flow/clock_report.tcl > $(INSERTION_BAD)/check.log 2>&1; status=$$?; \
	grep "^link clock\|^FAIL" $(INSERTION_BAD)/check.log; \
	if [ $$status -ne 1 ]; then echo "expected the check to fail with status 1, got $$status"; exit 1; fi; \
	grep -q "^link clock insertion .* at slow, over the 2.7 ns limit" $(INSERTION_BAD)/check.log && \
	echo "check-insertion-bad: the check rejected the slow tree, as it must"

# utilization of the L at the floorplan, and the pads, with the rest of the
# floorplan checks
check-floorplan-targets: $(SRAM_SLOW_LIB)
	$(call need,$(FLOW_BUILD)/2_1_floorplan.odb $(FLOW_BUILD)/4_place.odb)
	@mkdir -p $(CHECKS_BUILD)
	@CHECK_FLOORPLAN_DB=$(FLOW_BUILD)/2_1_floorplan.odb CHECK_DB=$(FLOW_BUILD)/4_place.odb \
	  $(RUN_OPENROAD) scripts/check_floorplan.tcl > $(CHECKS_BUILD)/floorplan.log 2>&1; \
	  status=$$?; $(QUIET_LOG) $(CHECKS_BUILD)/floorplan.log; exit $$status

FLOORPLAN_BAD := $(CHECKS_BUILD)/floorplan_bad
check-floorplan-targets-bad: $(SRAM_SLOW_LIB)
	$(call need,$(FLOW_BUILD)/2_1_floorplan.odb $(FLOW_BUILD)/4_place.odb)
	@mkdir -p $(FLOORPLAN_BAD)
	@for edit in 2_1_floorplan:cells 4_place:pad; do \
	  stage=$${edit%:*}; \
	  CASE_EDIT=$${edit#*:} CASE_DB=$(FLOW_BUILD)/$$stage.odb CASE_OUT=$(FLOORPLAN_BAD)/$$stage.odb $(RUN_OPENROAD) \
	    tests/cases/floorplan_short.tcl > $(FLOORPLAN_BAD)/$$stage.log 2>&1 || { tail -20 $(FLOORPLAN_BAD)/$$stage.log; exit 1; }; \
	done
	@CHECK_FLOORPLAN_DB=$(FLOORPLAN_BAD)/2_1_floorplan.odb CHECK_DB=$(FLOORPLAN_BAD)/4_place.odb \
	  $(RUN_OPENROAD) scripts/check_floorplan.tcl > $(FLOORPLAN_BAD)/check.log 2>&1; status=$$?; \
	$(QUIET_LOG) $(FLOORPLAN_BAD)/check.log; \
	if [ $$status -ne 1 ]; then echo "expected the check to fail with status 1, got $$status"; exit 1; fi; \
	grep -q "^FAIL: L utilization" $(FLOORPLAN_BAD)/check.log && \
	grep -q "^FAIL: 63 pad sites, expected 64" $(FLOORPLAN_BAD)/check.log && \
	grep -q "^FAIL: 11 signal pads shared with scan, expected 12" $(FLOORPLAN_BAD)/check.log && \
	echo "check-floorplan-targets-bad: the check rejected the utilization and the missing pad, as it must"

# BIST length in the bench's bist run, built and run here, or read from the
# log of a run made elsewhere (BIST_LOG=...), such as sign-off's bench check
BIST_LOG ?=
check-bist-cycles:
	$(PYTHON) scripts/check_bist_cycles.py $(if $(BIST_LOG),--log $(BIST_LOG),--out $(CHECKS_BUILD)/bench --threads $(THREADS))

check-bist-cycles-bad:
	@$(PYTHON) scripts/check_bist_cycles.py --log tests/cases/bist_slow_bench.log > $(CHECKS_BUILD)/bist_cycles_bad.log 2>&1; \
	status=$$?; cat $(CHECKS_BUILD)/bist_cycles_bad.log; \
	if [ $$status -ne 1 ]; then echo "expected the check to fail with status 1, got $$status"; exit 1; fi; \
	grep -q "over the limit of 8000" $(CHECKS_BUILD)/bist_cycles_bad.log && \
	echo "check-bist-cycles-bad: the check rejected the long BIST, as it must"

# four-state reset simulation of the RTL in Icarus
reset-sim:
	bash scripts/reset_sim.sh $(CHECKS_BUILD)/reset

reset-sim-bad:
	@mkdir -p $(CHECKS_BUILD)
	@bash scripts/reset_sim.sh $(CHECKS_BUILD)/reset_bad tests/cases/csr_control_unreset.sed rtl/csr.sv \
	  > $(CHECKS_BUILD)/reset_bad.log 2>&1; status=$$?; head -8 $(CHECKS_BUILD)/reset_bad.log; \
	tail -2 $(CHECKS_BUILD)/reset_bad.log; \
	if [ $$status -ne 1 ]; then echo "expected the simulation to fail with status 1, got $$status"; exit 1; fi; \
	grep -q "^FAIL: .* hdmi_hpd is x" $(CHECKS_BUILD)/reset_bad.log && \
	echo "reset-sim-bad: the simulation rejected the unreset CTRL, as it must"

# BIST through the TAP on the routed netlist
bist-sim:
	$(call need,$(ROUTED_NETLIST))
	bash scripts/bist_sim.sh $(ROUTED_NETLIST) $(CHECKS_BUILD)/bist

bist-sim-bad:
	$(call need,$(ROUTED_NETLIST))
	@mkdir -p $(CHECKS_BUILD)
	@bash scripts/bist_sim.sh $(ROUTED_NETLIST) $(CHECKS_BUILD)/bist_bad $$(grep -v "^#" tests/cases/bist_stuck_bit.txt) \
	  > $(CHECKS_BUILD)/bist_bad.log 2>&1; status=$$?; grep -v "^- " $(CHECKS_BUILD)/bist_bad.log; \
	if [ $$status -ne 1 ]; then echo "expected the simulation to fail with status 1, got $$status"; exit 1; fi; \
	grep -q "^FAIL: macro 3 fails, first failing address 0x0f5$$" $(CHECKS_BUILD)/bist_bad.log && \
	[ $$(grep -c "^macro [012456] passes$$" $(CHECKS_BUILD)/bist_bad.log) -eq 6 ] && \
	echo "bist-sim-bad: the simulation found the stuck bit of macro 3 at its address, as it must"

# scan shift simulation on the routed database
# chains traced on the routed database; the bad case is scan-chains-bad
scan-chains: $(SRAM_SLOW_LIB)
	$(call need,$(ROUTED_DB))
	@mkdir -p $(CHECKS_BUILD)
	@SCAN_CHAINS_DB=$(ROUTED_DB) SCAN_CHAINS_OUT=$(CHECKS_BUILD)/scan_chains.txt $(RUN_OPENROAD) scripts/scan_chains.tcl \
	  > $(CHECKS_BUILD)/scan_chains.log 2>&1; status=$$?; grep "^FAIL\|^chain\|^scan_chains" $(CHECKS_BUILD)/scan_chains.log; \
	exit $$status

# shift through the chain definitions of the hand-off views
scan-sim-routed: $(SRAM_SLOW_LIB)
	$(call need,$(ROUTED_DB) $(HANDOFF)/scan_chains.txt)
	bash scripts/scan_sim.sh $(ROUTED_DB) $(HANDOFF)/scan_chains.txt $(CHECKS_BUILD)/scan_sim

SCAN_ROUTED_BAD := $(CHECKS_BUILD)/scan_bad
scan-sim-routed-bad: $(SRAM_SLOW_LIB)
	$(call need,$(ROUTED_DB) $(HANDOFF)/scan_chains.txt)
	@mkdir -p $(SCAN_ROUTED_BAD)
	@CASE_DB=$(ROUTED_DB) CASE_OUT=$(SCAN_ROUTED_BAD)/final.odb $(RUN_OPENROAD) tests/cases/scan_routed_cut.tcl \
	  > $(SCAN_ROUTED_BAD)/edit.log 2>&1 || { tail -20 $(SCAN_ROUTED_BAD)/edit.log; exit 1; }
	@bash scripts/scan_sim.sh $(SCAN_ROUTED_BAD)/final.odb $(HANDOFF)/scan_chains.txt $(SCAN_ROUTED_BAD)/sim \
	  > $(SCAN_ROUTED_BAD)/sim.log 2>&1; status=$$?; tail -12 $(SCAN_ROUTED_BAD)/sim.log; \
	if [ $$status -ne 1 ]; then echo "expected the simulation to fail with status 1, got $$status"; exit 1; fi; \
	grep -q "^FAIL: chain [0-5]" $(SCAN_ROUTED_BAD)/sim.log && \
	echo "scan-sim-routed-bad: the simulation rejected the broken chain, as it must"

# TopMetal2 space beside lines wider than 5 um (the kit's rule TM2.bR) in the
# GDS, which the kit's deck does not find
check-tm2-space:
	$(call need,$(FLOW_BUILD)/final.gds)
	$(PYTHON) scripts/check_tm2_space.py $(FLOW_BUILD)/final.gds --top edpb_chip

TM2_BAD := $(CHECKS_BUILD)/tm2_bad
check-tm2-space-bad:
	@mkdir -p $(TM2_BAD)
	@$(PYTHON) tests/cases/tm2_wide_space.py $(TM2_BAD)/case.gds
	@$(PYTHON) scripts/check_tm2_space.py $(TM2_BAD)/case.gds --top tm2_case > $(TM2_BAD)/check.log 2>&1; \
	status=$$?; cat $(TM2_BAD)/check.log; \
	if [ $$status -ne 1 ]; then echo "expected the check to fail with status 1, got $$status"; exit 1; fi; \
	grep -q "^FAIL: TM2.bR: 1 markers" $(TM2_BAD)/check.log && \
	grep -q "^TM2.bR marker at (500.00, 11.50), 1000.00 x 3.00 um$$" $(TM2_BAD)/check.log && \
	echo "check-tm2-space-bad: the check found the 3 um gap beside the 10 um lines and nothing else, as it must"
