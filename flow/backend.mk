# Stage rules from detailed placement to the GDS and the hand-off views
#
# Same scheme as the stages before: a .sum per stage holds the hash of its
# inputs, and the stage reruns only when that hash changes.

# The scan stitching stage, once there, sits between placement and this.
ifneq ($(wildcard flow/dft.mk),)
  PLACED_DB := 4_1_scan.odb
else
  PLACED_DB := 4_place.odb
endif
export PLACED_DB

BACKEND_COMMON := $(COMMON) flow/backend.tcl flow/layer_rc.tcl flow/reports.tcl
CORNER_VIEWS := $(SRAM_LIBS) $(PHY_SLOW_LIB) $(PHY_TYP_LIB) $(PHY_FAST_LIB)

# detailed placement
$(FLOW_BUILD)/4_2_detail.sum: $(FLOW_BUILD)/$(PLACED_DB) $(SRAM_SLOW_LIB) FORCE
	$(call content_sum,$(FLOW_BUILD)/$(PLACED_DB) $(BACKEND_COMMON) flow/detail_place.tcl $(SDC_INPUTS))

$(FLOW_BUILD)/4_2_detail.odb: $(FLOW_BUILD)/4_2_detail.sum
	$(call run_stage,$(RUN_OPENROAD) flow/detail_place.tcl,$(FLOW_BUILD)/4_2_detail.log)

# clock trees and timing repair
$(FLOW_BUILD)/5_cts.sum: $(FLOW_BUILD)/4_2_detail.odb $(CORNER_VIEWS) FORCE
	$(call content_sum,$(FLOW_BUILD)/4_2_detail.odb $(BACKEND_COMMON) flow/cts.tcl $(SDC_INPUTS) $(CORNER_VIEWS))

$(FLOW_BUILD)/5_cts.odb: $(FLOW_BUILD)/5_cts.sum
	$(call run_stage,$(RUN_OPENROAD) flow/cts.tcl,$(FLOW_BUILD)/5_cts.log)
	@cat $(FLOW_BUILD)/5_cts.rpt

# global route, antenna and timing repair
$(FLOW_BUILD)/6_grt.sum: $(FLOW_BUILD)/5_cts.odb FORCE
	$(call content_sum,$(FLOW_BUILD)/5_cts.odb $(BACKEND_COMMON) flow/grt.tcl $(SDC_INPUTS) $(CORNER_VIEWS))

$(FLOW_BUILD)/6_grt.odb: $(FLOW_BUILD)/6_grt.sum
	$(call run_stage,$(RUN_OPENROAD) flow/grt.tcl,$(FLOW_BUILD)/6_grt.log)
	@cat $(FLOW_BUILD)/6_grt.rpt

# fill and detailed route
$(FLOW_BUILD)/7_route.sum: $(FLOW_BUILD)/6_grt.odb FORCE
	$(call content_sum,$(FLOW_BUILD)/6_grt.odb $(BACKEND_COMMON) flow/route.tcl)

$(FLOW_BUILD)/7_route.odb: $(FLOW_BUILD)/7_route.sum
	$(call run_stage,$(RUN_OPENROAD) flow/route.tcl,$(FLOW_BUILD)/7_route.log)
	@cat $(FLOW_BUILD)/7_route.rpt

# timing repair on the routed database's own extraction
$(FLOW_BUILD)/8_eco.sum: $(FLOW_BUILD)/7_route.odb FORCE
	$(call content_sum,$(FLOW_BUILD)/7_route.odb $(BACKEND_COMMON) flow/extract.tcl flow/eco.tcl $(SDC_INPUTS) $(CORNER_VIEWS))

# Rounds of repair, each on the extraction of the round before, until one
# reports clean, one changes nothing or ECO_ROUNDS have run. The last round's database goes on.
ECO_ROUNDS ?= 3

$(FLOW_BUILD)/8_eco.odb: $(FLOW_BUILD)/8_eco.sum
	$(call run_stage,$(RUN_OPENROAD) flow/extract.tcl,$(FLOW_BUILD)/8_eco_extract.log)
	@rm -f $(FLOW_BUILD)/8_eco_[0-9]*
	@input=7_route; round=1; \
	while :; do \
	  echo "== 8_eco round $$round"; start=$$(date +%s); \
	  ECO_ROUND=$$round ECO_INPUT=$$input $(RUN_OPENROAD) flow/eco.tcl > $(FLOW_BUILD)/8_eco_$$round.log 2>&1 || \
	    { tail -20 $(FLOW_BUILD)/8_eco_$$round.log; echo "FAILED: see $(FLOW_BUILD)/8_eco_$$round.log"; exit 1; }; \
	  echo "8_eco.odb round $$round: $$(( $$(date +%s) - start )) s" >> $(FLOW_BUILD)/times.txt; \
	  cat $(FLOW_BUILD)/8_eco_$${round}_timing.rpt $(FLOW_BUILD)/8_eco_$$round.rpt; \
	  grep -q "^clean *yes" $(FLOW_BUILD)/8_eco_$$round.rpt && break; \
	  if grep -q "^ECO nets *0$$" $(FLOW_BUILD)/8_eco_$$round.rpt; then echo "8_eco: round $$round changed nothing"; break; fi; \
	  if [ $$round -ge $(ECO_ROUNDS) ]; then echo "8_eco: not clean after $$round rounds"; break; fi; \
	  input=8_eco_$$round; round=$$((round + 1)); \
	done; \
	cp -f $(FLOW_BUILD)/8_eco_$$round.rpt $(FLOW_BUILD)/8_eco.rpt; \
	cp -f $(FLOW_BUILD)/8_eco_$$round.spef $(FLOW_BUILD)/8_eco.spef; \
	cp -f $(FLOW_BUILD)/8_eco_$$round.odb $(FLOW_BUILD)/8_eco.odb

# final database, DEF, netlist and parasitics
$(FLOW_BUILD)/final.sum: $(FLOW_BUILD)/8_eco.odb FORCE
	$(call content_sum,$(FLOW_BUILD)/8_eco.odb $(BACKEND_COMMON) flow/finish.tcl $(SDC_INPUTS))

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.sum
	$(call run_stage,$(RUN_OPENROAD) flow/finish.tcl,$(FLOW_BUILD)/final.log)
	@cat $(FLOW_BUILD)/final.rpt

$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef: $(FLOW_BUILD)/final.odb
	@test -s $@ || { echo "FAILED: the final stage wrote no $@"; exit 1; }

# Corner parasitics: the nominal extraction with its capacitance scaled, as
# sign-off does with the same rules. They are kept for the insertion check.
.PRECIOUS: $(FLOW_BUILD)/final_%.spef
$(FLOW_BUILD)/final_%.spef: $(FLOW_BUILD)/final.spef flow/backend.tcl
	scale=$$(sed -n 's/^set capacitance_scale {.*\b$*\b \([0-9.]*\).*/\1/p' flow/backend.tcl); \
	test -n "$$scale" && sed "0,/^\*C_UNIT 1 PF/s//*C_UNIT $$scale PF/" $< > $@.tmp && \
	grep -q "^\*C_UNIT $$scale PF" $@.tmp && mv -f $@.tmp $@

# GDS
# The kit's layouts replace the cells' LEF views, the seal ring goes round
# the die and the kit's fill fills TopMetal1 and TopMetal2. Metal1 to Metal5
# get our own fill, one layer to a run side by side, since the kit's spacing
# leaves the core's 800 um windows under 25%. Activ and poly get our own fill
# too, since the kit's takes over half an hour on this die.
KLAYOUT ?= klayout
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DIE_SIDE := $(shell sed -n 's/^set die_side \([0-9.]*\).*/\1/p' $(FLOW_SETTINGS))
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $(PLATFORM_DIR)/lef/$(SRAM).lef $(abspath $(PHY_LEF))
GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
  $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(PLATFORM_DIR)/gds/$(SRAM).gds
# The SRAM's layout holds empty placeholder cells.
GDS_ALLOW_EMPTY := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
METAL_FILL_LAYERS := Metal1:8 Metal2:10 Metal3:30 Metal4:50 Metal5:67
KIT_KLAYOUT_RUN = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz

$(FLOW_BUILD)/final_gds.sum: $(FLOW_BUILD)/final.def FORCE
	$(call content_sum,$(FLOW_BUILD)/final.def flow/gds.py flow/fill_metal.drc flow/fill_metal.py flow/fill_merge.py \
	  flow/fill_active.py $(GDS_LEFS) $(GDS_FILES) $(FLOW_SETTINGS))

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final_gds.sum
	$(call run_stage,$(KLAYOUT) -zz -r flow/gds.py -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(GDS_LEFS)" \
	  -rd def_file=$(FLOW_BUILD)/final.def -rd gds_files="$(GDS_FILES)" -rd top=edpb_chip \
	  -rd black_boxes=edpb_phy -rd allow_empty="$(GDS_ALLOW_EMPTY)" \
	  -rd output=$(FLOW_BUILD)/final_stream.gds,$(FLOW_BUILD)/gds_stream.log)
	$(call run_stage,$(KIT_KLAYOUT_RUN) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$(DIE_SIDE) -rd height=$(DIE_SIDE) -rd input=$(FLOW_BUILD)/final_stream.gds \
	  -rd output=$(FLOW_BUILD)/final_sealed.gds,$(FLOW_BUILD)/gds_sealring.log)
	$(call run_stage,$(KIT_KLAYOUT_RUN) -r $(KIT_KLAYOUT)/tech/scripts/filler.py \
	  -rd output_file=$(FLOW_BUILD)/final_top_fill.gds -rd no_activ -rd no_metal $(FLOW_BUILD)/final_sealed.gds,$(FLOW_BUILD)/gds_fill.log)
	@echo "== metal fill"; pids=""; \
	for layer in $(METAL_FILL_LAYERS); do \
	  $(KIT_KLAYOUT_RUN) -r flow/fill_metal.py -rd output=$(FLOW_BUILD)/final_fill_$${layer%:*}.gds \
	    -rd layer=$${layer%:*} -rd number=$${layer#*:} -rd threads=1 $(FLOW_BUILD)/final_sealed.gds \
	    > $(FLOW_BUILD)/gds_fill_$${layer%:*}.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then tail -5 $(FLOW_BUILD)/gds_fill_Metal*.log; echo "FAILED: metal fill"; exit 1; fi
	$(call run_stage,$(KLAYOUT) -zz -r flow/fill_merge.py -rd input_gds=$(FLOW_BUILD)/final_top_fill.gds \
	  -rd fill_gds="$(foreach layer,$(METAL_FILL_LAYERS),$(FLOW_BUILD)/final_fill_$(firstword $(subst :, ,$(layer))).gds)" \
	  -rd output=$(FLOW_BUILD)/final_metal_fill.gds,$(FLOW_BUILD)/gds_fill_merge.log)
	$(call run_stage,$(KLAYOUT) -zz -r flow/fill_active.py -rd input_gds=$(FLOW_BUILD)/final_metal_fill.gds \
	  -rd output=$@.tmp.gds -rd top=edpb_chip,$(FLOW_BUILD)/gds_fill_active.log)
	@mv -f $@.tmp.gds $@

# hand-off views
HANDOFF ?= build/handoff
MODES := func shift capture mbist jtag
HANDOFF_CORNERS := slow typ fast
HANDOFF_FILES := $(HANDOFF)/edpb_chip.gds $(HANDOFF)/edpb_chip.v $(HANDOFF)/edpb_chip.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/edpb_chip_$(corner).lib $(HANDOFF)/edpb_chip_$(corner).spef) \
  $(foreach mode,$(MODES),$(HANDOFF)/edpb_chip_$(mode).sdc)

$(HANDOFF)/edpb_chip.gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(@D)
	cp -f $< $@

$(HANDOFF)/edpb_chip.v: $(FLOW_BUILD)/final.v
	@mkdir -p $(@D)
	cp -f $< $@

$(HANDOFF)/edpb_chip_%.spef: $(FLOW_BUILD)/final_%.spef
	@mkdir -p $(@D)
	cp -f $< $@

# each corner in a session of its own, so that no view takes another's delays
$(HANDOFF)/edpb_chip_%.lib: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final_%.spef flow/handoff.tcl $(CORNER_VIEWS)
	@mkdir -p $(@D)
	HANDOFF=$(HANDOFF) HANDOFF_CORNER=$* $(RUN_OPENROAD) flow/handoff.tcl > $(HANDOFF)/edpb_chip_$*.log 2>&1 || \
	  { tail -20 $(HANDOFF)/edpb_chip_$*.log; exit 1; }
	@grep "link clock insertion" $(HANDOFF)/edpb_chip_$*.log

$(HANDOFF)/edpb_chip.lef: $(HANDOFF)/edpb_chip_slow.lib
	@test -s $@ || { echo "FAILED: the slow corner's session wrote no $@"; exit 1; }

$(HANDOFF)/edpb_chip_%.sdc: $(FLOW_BUILD)/final.odb constraints/%.sdc $(SDC_INPUTS) flow/handoff.tcl
	@mkdir -p $(@D)
	HANDOFF=$(HANDOFF) HANDOFF_MODE=$* $(RUN_OPENROAD) flow/handoff.tcl > $(HANDOFF)/edpb_chip_$*_sdc.log 2>&1 || \
	  { tail -20 $(HANDOFF)/edpb_chip_$*_sdc.log; exit 1; }

# pictures of the trees and of the routed die
$(FLOW_BUILD)/cts.png: $(FLOW_BUILD)/5_cts.odb flow/stage_image.tcl
	$(call run_stage,IMAGE_DB=5_cts.odb IMAGE_NAME=cts xvfb-run -a $(RUN_OPENROAD) flow/stage_image.tcl,$(FLOW_BUILD)/cts_image.log)

$(FLOW_BUILD)/route.png: $(FLOW_BUILD)/7_route.odb flow/stage_image.tcl
	$(call run_stage,IMAGE_DB=7_route.odb IMAGE_NAME=route xvfb-run -a $(RUN_OPENROAD) flow/stage_image.tcl,$(FLOW_BUILD)/route_image.log)

# the README's picture of the finished die
$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/final.odb flow/stage_image.tcl
	$(call run_stage,IMAGE_DB=final.odb IMAGE_NAME=final IMAGE_WIDTH=640 xvfb-run -a $(RUN_OPENROAD) flow/stage_image.tcl,$(FLOW_BUILD)/final_image.log)

# Link clock insertion delay of a stage at each corner, one session each:
# make clock-report REPORT_DB=5_cts.odb
REPORT_DB ?= 6_grt.odb
.PHONY: clock-report
clock-report: $(FLOW_BUILD)/$(REPORT_DB) $(CORNER_VIEWS)
	@for corner in slow typ fast; do \
	  REPORT_DB=$(REPORT_DB) CORNER=$$corner $(RUN_OPENROAD) flow/clock_report.tcl \
	    > $(FLOW_BUILD)/clock_$${corner}.log 2>&1 || { tail -20 $(FLOW_BUILD)/clock_$${corner}.log; exit 1; }; \
	  grep "link clock insertion" $(FLOW_BUILD)/clock_$${corner}.log; \
	done
