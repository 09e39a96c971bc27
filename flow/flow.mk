# Stage rules of the physical design flow
#
# Each stage reads the previous stage's result from FLOW_BUILD and writes its
# own. A stage reruns only when the content of its inputs changes: its .sum
# file holds a hash of them and the tool versions, and is rewritten only when
# that hash changes, so file dates alone never start a run.

FLOW_BUILD ?= build/flow
FLOW_SETTINGS ?= flow/settings.tcl
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
THREADS ?= 4
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad

PHY_LEF ?= views/edpb_phy.lef
PHY_SLOW_LIB ?= views/edpb_phy_slow.lib
PHY_TYP_LIB ?= views/edpb_phy_typ.lib
PHY_FAST_LIB ?= views/edpb_phy_fast.lib
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_SLOW_LIB := $(FLOW_BUILD)/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_TYP_LIB := $(FLOW_BUILD)/lib/$(SRAM)_typ_1p20V_25C.lib
SRAM_FAST_LIB := $(FLOW_BUILD)/lib/$(SRAM)_fast_1p32V_m55C.lib
SRAM_LIBS := $(SRAM_SLOW_LIB) $(SRAM_TYP_LIB) $(SRAM_FAST_LIB)

# RTL files: the design's list, or the package and then every file in rtl/
DESIGN_JSON ?= design.json
ifneq ($(wildcard $(DESIGN_JSON)),)
  RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
else
  RTL_FILES := rtl/edpb_pkg.sv $(filter-out rtl/edpb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# Constraints: the implementation's, which time functional and scan paths at
# once, or a stand-in kept in the build folder. Sign-off times each mode apart.
ifneq ($(wildcard constraints/flow.sdc),)
  SDC_FILE ?= constraints/flow.sdc
else
  SDC_FILE ?= $(wildcard $(FLOW_BUILD)/own.sdc)
endif
SDC_INPUTS := $(wildcard constraints/*.sdc) $(SDC_FILE)

export FLOW_BUILD FLOW_SETTINGS PLATFORM_DIR THREADS PHY_LEF PHY_SLOW_LIB SRAM_SLOW_LIB
export PHY_TYP_LIB PHY_FAST_LIB SRAM_TYP_LIB SRAM_FAST_LIB
export SDC_FILE DESIGN_JSON
export SYNTH_FILES := $(RTL_FILES)

COMMON := flow/common.tcl $(FLOW_SETTINGS)
RUN_OPENROAD = $(OPENROAD) -no_init -threads $(THREADS) -exit
TOOL_VERSIONS := $(shell $(YOSYS) -V; $(OPENROAD) -version 2>/dev/null)

# $(call content_sum,FILES): rewrite $@ only when the hash of FILES changes
define content_sum
	@mkdir -p $(@D)
	@{ sha1sum $(1) || echo missing; echo "$(TOOL_VERSIONS) $(SDC_FILE)"; } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# $(call run_stage,TOOL COMMAND,LOG)
define run_stage
	@mkdir -p $(FLOW_BUILD)
	@echo "== $(notdir $@)"
	@start=$$(date +%s); \
	$(1) > $(2) 2>&1; status=$$?; \
	echo "$(notdir $@): $$(( $$(date +%s) - start )) s" >> $(FLOW_BUILD)/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(2); echo "FAILED: see $(2)"; exit 1; fi
endef

.PHONY: FORCE

# SRAM timing views at run time
# The kit's views give A_DOUT a max_capacitance of 6.4e-14 in a library whose
# unit is 1 pF, which the resizer reads as zero. The copies state 0.064 pF.
$(FLOW_BUILD)/lib/$(SRAM)_%.lib: $(PLATFORM_DIR)/lib/$(SRAM)_%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@.tmp
	grep -q 'max_capacitance  : 0.064' $@.tmp
	mv -f $@.tmp $@

# synthesis
$(FLOW_BUILD)/1_synth.sum: FORCE
	$(call content_sum,$(RTL_FILES) flow/synth.tcl)

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.sum
	$(call run_stage,$(YOSYS) -c flow/synth.tcl,$(FLOW_BUILD)/1_synth.log)

# floorplan, pads, macros and scan flops
$(FLOW_BUILD)/2_1_floorplan.sum: $(FLOW_BUILD)/1_synth.v FORCE
	$(call content_sum,$(FLOW_BUILD)/1_synth.v $(COMMON) flow/floorplan.tcl $(PHY_LEF) $(PHY_SLOW_LIB))

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/2_1_floorplan.sum $(SRAM_SLOW_LIB)
	$(call run_stage,$(RUN_OPENROAD) flow/floorplan.tcl,$(FLOW_BUILD)/2_1_floorplan.log)
	@cat $(FLOW_BUILD)/2_1_floorplan.rpt

$(FLOW_BUILD)/2_2_pads.sum: $(FLOW_BUILD)/2_1_floorplan.odb FORCE
	$(call content_sum,$(FLOW_BUILD)/2_1_floorplan.odb $(COMMON) flow/pads.tcl)

$(FLOW_BUILD)/2_2_pads.odb: $(FLOW_BUILD)/2_2_pads.sum
	$(call run_stage,$(RUN_OPENROAD) flow/pads.tcl,$(FLOW_BUILD)/2_2_pads.log)

$(FLOW_BUILD)/2_3_macros.sum: $(FLOW_BUILD)/2_2_pads.odb FORCE
	$(call content_sum,$(FLOW_BUILD)/2_2_pads.odb $(COMMON) flow/macros.tcl)

$(FLOW_BUILD)/2_3_macros.odb: $(FLOW_BUILD)/2_3_macros.sum
	$(call run_stage,$(RUN_OPENROAD) flow/macros.tcl,$(FLOW_BUILD)/2_3_macros.log)

$(FLOW_BUILD)/2_4_scan.sum: $(FLOW_BUILD)/2_3_macros.odb FORCE
	$(call content_sum,$(FLOW_BUILD)/2_3_macros.odb $(COMMON) flow/scan.tcl)

$(FLOW_BUILD)/2_4_scan.odb: $(FLOW_BUILD)/2_4_scan.sum
	$(call run_stage,$(RUN_OPENROAD) flow/scan.tcl,$(FLOW_BUILD)/2_4_scan.log)

# power grid
$(FLOW_BUILD)/3_pdn.sum: $(FLOW_BUILD)/2_4_scan.odb FORCE
	$(call content_sum,$(FLOW_BUILD)/2_4_scan.odb $(COMMON) flow/pdn.tcl)

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/3_pdn.sum
	$(call run_stage,$(RUN_OPENROAD) flow/pdn.tcl,$(FLOW_BUILD)/3_pdn.log)

# global placement
$(FLOW_BUILD)/4_place.sum: $(FLOW_BUILD)/3_pdn.odb $(SRAM_SLOW_LIB) FORCE
	$(call content_sum,$(FLOW_BUILD)/3_pdn.odb $(COMMON) flow/place.tcl $(SDC_INPUTS) $(SRAM_SLOW_LIB))

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/4_place.sum
	$(call run_stage,$(RUN_OPENROAD) flow/place.tcl,$(FLOW_BUILD)/4_place.log)
	@cat $(FLOW_BUILD)/4_place.rpt

# picture of the placed die
$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/4_place.odb flow/image.tcl flow/common.tcl
	$(call run_stage,xvfb-run -a $(RUN_OPENROAD) flow/image.tcl,$(FLOW_BUILD)/image.log)

# PHY views from the settings. The committed copies in views/ are what the
# flow reads; views-built writes a fresh set for sign-off to compare.
VIEWS_BUILD ?= build/views

views: FORCE
	tclsh flow/phy_views.tcl $(FLOW_SETTINGS) views

views-built: FORCE
	@mkdir -p $(VIEWS_BUILD)
	tclsh flow/phy_views.tcl $(FLOW_SETTINGS) $(VIEWS_BUILD)

# checks
check-views:
	$(PYTHON) scripts/check_phy_views.py --settings $(FLOW_SETTINGS)

# The broken views (a wrong setup time, no TX_LOCK and TMDS_D's held arc in
# the valid arc's mode in the Liberty, a supply pin as signal and none for
# ground in the abstract) must fail the
# check with exit status 1, naming each fault.
check-views-bad:
	@mkdir -p $(FLOW_BUILD)
	@$(PYTHON) scripts/check_phy_views.py --slow tests/cases/edpb_phy_bad_slow.lib \
	  > $(FLOW_BUILD)/check_views_bad.log 2>&1; status=$$?; cat $(FLOW_BUILD)/check_views_bad.log; \
	if [ $$status -ne 1 ]; then echo "expected the check to fail with status 1, got $$status"; exit 1; fi; \
	grep -q "LANE_D.* setup 2.750 ns" $(FLOW_BUILD)/check_views_bad.log && \
	grep -q "pin TX_LOCK of the RTL is missing" $(FLOW_BUILD)/check_views_bad.log && \
	grep -q "TMDS_D.* held 4.200 ns" $(FLOW_BUILD)/check_views_bad.log && \
	echo "check-views-bad: the check rejected the broken view, as it must"
	@$(PYTHON) scripts/check_phy_views.py --lef tests/cases/edpb_phy_bad.lef \
	  > $(FLOW_BUILD)/check_views_bad_lef.log 2>&1; status=$$?; cat $(FLOW_BUILD)/check_views_bad_lef.log; \
	if [ $$status -ne 1 ]; then echo "expected the check to fail with status 1, got $$status"; exit 1; fi; \
	grep -q "supply pin VDD has USE SIGNAL" $(FLOW_BUILD)/check_views_bad_lef.log && \
	grep -q "supply pin VSS is missing" $(FLOW_BUILD)/check_views_bad_lef.log && \
	echo "check-views-bad: the check rejected the broken abstract, as it must"

check-floorplan: $(FLOW_BUILD)/4_place.odb $(SRAM_SLOW_LIB)
	CHECK_FLOORPLAN_DB=$(FLOW_BUILD)/2_1_floorplan.odb CHECK_DB=$(FLOW_BUILD)/4_place.odb \
	  $(RUN_OPENROAD) scripts/check_floorplan.tcl

# A settings file that turns one SRAM by 90 degrees: the macro stage is rerun
# with it in a folder of its own, and the check must fail on the result.
ROTATED := $(FLOW_BUILD)/rotated
check-floorplan-bad: $(FLOW_BUILD)/2_2_pads.odb $(SRAM_SLOW_LIB)
	@mkdir -p $(ROTATED)
	cp -f $(FLOW_BUILD)/2_2_pads.odb $(ROTATED)/2_2_pads.odb
	FLOW_BUILD=$(ROTATED) FLOW_SETTINGS=tests/cases/rotated_macro_settings.tcl \
	  $(RUN_OPENROAD) flow/macros.tcl > $(ROTATED)/2_3_macros.log 2>&1 || \
	  { tail -20 $(ROTATED)/2_3_macros.log; exit 1; }
	@FLOW_SETTINGS=tests/cases/rotated_macro_settings.tcl \
	  CHECK_FLOORPLAN_DB=$(FLOW_BUILD)/2_1_floorplan.odb CHECK_DB=$(ROTATED)/2_3_macros.odb \
	  $(RUN_OPENROAD) scripts/check_floorplan.tcl > $(ROTATED)/check.log 2>&1; status=$$?; \
	grep -v "^\[INFO ODB-0227\]\|STA-121" $(ROTATED)/check.log; \
	if [ $$status -ne 1 ]; then echo "expected the check to fail with status 1, got $$status"; exit 1; fi; \
	grep -q "FAIL: .*u_crc_ram.* R90" $(ROTATED)/check.log && \
	echo "check-floorplan-bad: the check rejected the turned macro, as it must"

# congestion after legalization and global routing, outside the CI flow
$(FLOW_BUILD)/5_congestion.log: $(FLOW_BUILD)/4_place.odb flow/congestion.tcl $(COMMON)
	$(call run_stage,$(RUN_OPENROAD) flow/congestion.tcl,$@.tmp)
	@mv -f $@.tmp $@
	@sed -n '/Final congestion report/,/Total wirelength/p' $@
	@grep "^tns\|^wns\|^worst slack" $@
