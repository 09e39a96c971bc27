# ECO round on the routed database, and its GDS
#
# Read after the Makefile: make -f Makefile -f flow/eco.mk eco

.PHONY: eco eco-gds

eco: $(FLOW_BUILD)/final_eco.odb

eco-gds: $(FLOW_BUILD)/final_eco.gds

$(FLOW_BUILD)/final_eco.sum: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef FORCE
	$(call content_sum,$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef $(BACKEND_COMMON) flow/eco.tcl $(SDC_INPUTS) $(CORNER_VIEWS))

$(FLOW_BUILD)/final_eco.odb: $(FLOW_BUILD)/final_eco.sum
	$(call run_stage,$(RUN_OPENROAD) flow/eco.tcl,$(FLOW_BUILD)/final_eco.log)
	@cat $(FLOW_BUILD)/final_eco_timing.rpt $(FLOW_BUILD)/final_eco.rpt

$(FLOW_BUILD)/final_eco.def $(FLOW_BUILD)/final_eco.v $(FLOW_BUILD)/final_eco.spef: $(FLOW_BUILD)/final_eco.odb
	@test -s $@ || { echo "FAILED: the ECO stage wrote no $@"; exit 1; }

# same stream, seal ring and fill as the first GDS
$(FLOW_BUILD)/final_eco_gds.sum: $(FLOW_BUILD)/final_eco.def FORCE
	$(call content_sum,$(FLOW_BUILD)/final_eco.def flow/gds.py $(GDS_LEFS) $(GDS_FILES) $(FLOW_SETTINGS))

$(FLOW_BUILD)/final_eco.gds: $(FLOW_BUILD)/final_eco_gds.sum
	$(call run_stage,$(KLAYOUT) -zz -r flow/gds.py -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(GDS_LEFS)" \
	  -rd def_file=$(FLOW_BUILD)/final_eco.def -rd gds_files="$(GDS_FILES)" -rd top=edpb_chip \
	  -rd black_boxes=edpb_phy -rd allow_empty="$(GDS_ALLOW_EMPTY)" \
	  -rd output=$(FLOW_BUILD)/final_eco_stream.gds,$(FLOW_BUILD)/eco_gds_stream.log)
	$(call run_stage,$(KIT_KLAYOUT_RUN) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$(DIE_SIDE) -rd height=$(DIE_SIDE) -rd input=$(FLOW_BUILD)/final_eco_stream.gds \
	  -rd output=$(FLOW_BUILD)/final_eco_sealed.gds,$(FLOW_BUILD)/eco_gds_sealring.log)
	$(call run_stage,$(KIT_KLAYOUT_RUN) -r $(KIT_KLAYOUT)/tech/scripts/filler.py \
	  -rd output_file=$@.tmp.gds -rd no_activ $(FLOW_BUILD)/final_eco_sealed.gds,$(FLOW_BUILD)/eco_gds_fill.log)
	@mv -f $@.tmp.gds $@
