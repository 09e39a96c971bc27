# Panel timing ECO, built on release 1.1's routed database
#
# The patched RTL (make eco-sources) is synthesized by the release's own
# script into ECO_FLOW. The ECO's stages take the changed registers' cones
# out of the release's final database, put the new ones in and route them
# into ECO_FLOW/7_route.odb, and the release's own rules for the repair
# rounds, the final database and the GDS then run on ECO_FLOW. The release's
# database is read and never remade from here. The chain definitions and the
# checks of the ECO are in flow/eco_checks.mk.

ECO_FLOW := $(ECO_BUILD)/flow
ECO_RELEASE := build/flow
ECO_START := $(ECO_RELEASE)/final.odb

# The sub-make builds the release's stage rules for ECO_FLOW, so the rules
# below exist only in the main make.
ifneq ($(abspath $(FLOW_BUILD)),$(abspath $(ECO_FLOW)))

ECO_THREADS := 8
ECO_STAGE_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) DESIGN_JSON=$(ECO_DESIGN)
ECO_ROUTED := -o $(ECO_FLOW)/7_route.odb
ECO_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(ECO_FLOW)/lib/$(SRAM)_$(corner).lib)
ECO_ENV = FLOW_BUILD=$(ECO_FLOW) SRAM_SLOW_LIB=$(word 1,$(ECO_LIBS)) SRAM_TYP_LIB=$(word 2,$(ECO_LIBS)) \
  SRAM_FAST_LIB=$(word 3,$(ECO_LIBS))
ECO_OPENROAD = $(ECO_ENV) $(OPENROAD) -no_init -threads $(ECO_THREADS) -exit
ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(PHY_SLOW_LIB)
ECO_STAGE_COMMON := $(COMMON) flow/backend.tcl flow/layer_rc.tcl flow/reports.tcl

.PHONY: eco-synth eco-cones eco-route eco-gds eco-picture

# $(call eco_stage,COMMAND,LOG): run_stage for the ECO's folder
define eco_stage
	@mkdir -p $(ECO_FLOW)
	@echo "== $(notdir $@)"
	@start=$$(date +%s); \
	$(1) > $(2) 2>&1; status=$$?; \
	echo "$(notdir $@): $$(( $$(date +%s) - start )) s" >> $(ECO_FLOW)/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(2); echo "FAILED: see $(2)"; exit 1; fi
endef

# resynthesis with the release's script, and the SRAM views of the folder.
# The patched sources are made first, so that a clean checkout builds the
# ECO; the stages hash what they read, so a copy laid anew redoes nothing.
$(ECO_FLOW)/1_synth.v: $(ECO_DESIGN) FORCE
	@test -s $(ECO_DESIGN) || { echo "FAILED: $(ECO_DESIGN) is missing, run make eco-sources"; exit 1; }
	@$(ECO_STAGE_MAKE) $@

$(ECO_LIBS): FORCE
	@$(ECO_STAGE_MAKE) $@

eco-synth: $(ECO_FLOW)/1_synth.v

# changed registers and the new cones
$(ECO_FLOW)/cones.sum: $(ECO_FLOW)/1_synth.v FORCE
	$(call content_sum,$(ECO_RELEASE)/1_synth.v $(ECO_FLOW)/1_synth.v scripts/eco_cones.py scripts/eco_compare.tcl $(ECO_LIBERTY))

$(ECO_FLOW)/cones/eco_cones.tcl: $(ECO_FLOW)/cones.sum
	$(call eco_stage,PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/eco_cones.py --old $(ECO_RELEASE)/1_synth.v \
	  --new $(ECO_FLOW)/1_synth.v --liberty $(ECO_LIBERTY) --out $(ECO_FLOW)/cones,$(ECO_FLOW)/cones.log)
	@head -11 $(ECO_FLOW)/cones/eco_cones.rpt

eco-cones: $(ECO_FLOW)/cones/eco_cones.tcl

# old cones out, new ones in, clocks and scan
$(ECO_FLOW)/eco_1_cones.sum: $(ECO_FLOW)/cones/eco_cones.tcl $(ECO_LIBS) FORCE
	@test -s $(ECO_START) || { echo "FAILED: $(ECO_START) is missing, run make gds"; exit 1; }
	$(call content_sum,$(ECO_START) $(ECO_FLOW)/cones/eco_cones.tcl $(ECO_STAGE_COMMON) flow/eco_cones.tcl)

$(ECO_FLOW)/eco_1_cones.odb: $(ECO_FLOW)/eco_1_cones.sum
	$(call eco_stage,ECO_START=$(ECO_START) $(ECO_OPENROAD) flow/eco_cones.tcl,$(ECO_FLOW)/eco_1_cones.log)
	@cat $(ECO_FLOW)/eco_1_cones.rpt

# repair of the new cones on placement estimates
$(ECO_FLOW)/eco_2_repair.sum: $(ECO_FLOW)/eco_1_cones.odb FORCE
	$(call content_sum,$(ECO_FLOW)/eco_1_cones.odb $(ECO_FLOW)/eco_1_added.txt $(ECO_STAGE_COMMON) \
	  flow/eco_repair.tcl $(SDC_INPUTS) $(ECO_LIBS) $(PHY_SLOW_LIB) $(PHY_TYP_LIB) $(PHY_FAST_LIB))

$(ECO_FLOW)/eco_2_repair.odb: $(ECO_FLOW)/eco_2_repair.sum
	$(call eco_stage,$(ECO_OPENROAD) flow/eco_repair.tcl,$(ECO_FLOW)/eco_2_repair.log)
	@cat $(ECO_FLOW)/eco_2_repair.rpt

# incremental global and detailed route, antennas and fill
$(ECO_FLOW)/eco_3_route.sum: $(ECO_FLOW)/eco_2_repair.odb FORCE
	$(call content_sum,$(ECO_FLOW)/eco_2_repair.odb $(ECO_STAGE_COMMON) flow/eco_route.tcl)

$(ECO_FLOW)/7_route.odb: $(ECO_FLOW)/eco_3_route.sum
	$(call eco_stage,$(ECO_OPENROAD) flow/eco_route.tcl,$(ECO_FLOW)/eco_3_route.log)
	@cat $(ECO_FLOW)/eco_3_route.rpt

eco-route: $(ECO_FLOW)/7_route.odb

# The release's repair rounds, final database and GDS, on the ECO's folder.
# The sub-make takes 7_route.odb as it is (-o), so that it never rebuilds the
# stages before it there.
$(ECO_FLOW)/final.gds: $(ECO_FLOW)/7_route.odb FORCE
	@$(ECO_STAGE_MAKE) THREADS=$(ECO_THREADS) $(ECO_ROUTED) $@

$(ECO_FLOW)/final.odb $(ECO_FLOW)/final.v: $(ECO_FLOW)/7_route.odb FORCE
	@$(ECO_STAGE_MAKE) THREADS=$(ECO_THREADS) $(ECO_ROUTED) $@

eco-gds: $(ECO_FLOW)/final.gds

# The ECO's cells on the die against the release's (runs/eco_cells.png): new
# red, removed blue, moved or resized orange, the rest grey. It reads the two
# final DEFs as they are and never rebuilds them.
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

eco-picture:
	@test -s $(ECO_RELEASE)/final.def -a -s $(ECO_FLOW)/final.def || \
	  { echo "FAILED: $(ECO_RELEASE)/final.def or $(ECO_FLOW)/final.def is missing, run make eco-gds"; exit 1; }
	$(KLAYOUT_PYTHON) scripts/eco_picture.py $(ECO_RELEASE)/final.def $(ECO_FLOW)/final.def \
	  $(PLATFORM_DIR)/lef $(PHY_LEF) -o $(ECO_FLOW)/eco_cells.png

endif
