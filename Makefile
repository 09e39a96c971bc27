# edpb_chip physical design: synthesis to the GDS, its checks and sign-off

.DEFAULT_GOAL := place
include flow/flow.mk
include flow/backend.mk
ifneq ($(wildcard flow/dft.mk),)
  include flow/dft.mk
endif
include flow/checks.mk

.PHONY: synth floorplan place image congestion views check-views check-views-bad \
  check-floorplan check-floorplan-bad ci-flow ci clean-flow

synth: $(FLOW_BUILD)/1_synth.v

floorplan: $(FLOW_BUILD)/3_pdn.odb

place: $(FLOW_BUILD)/4_place.odb

image: $(FLOW_BUILD)/place.png

.PHONY: cts grt route eco final gds handoff signoff images

cts: $(FLOW_BUILD)/5_cts.odb

grt: $(FLOW_BUILD)/6_grt.odb

route: $(FLOW_BUILD)/7_route.odb

eco: $(FLOW_BUILD)/8_eco.odb

final: $(FLOW_BUILD)/final.odb

gds: $(FLOW_BUILD)/final.gds

handoff: $(HANDOFF_FILES)

images: $(FLOW_BUILD)/cts.png $(FLOW_BUILD)/route.png

congestion: $(FLOW_BUILD)/5_congestion.log

# Everything CI runs for the flow, in order. Any stage or check that fails,
# or cannot run, stops it with an error.
ci-flow:
	@rm -f $(FLOW_BUILD)/times.txt
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-views
	$(MAKE) --no-print-directory check-views-bad
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-bad
	@cat $(FLOW_BUILD)/times.txt 2>/dev/null || true

# RTL, bench and unit tests
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/edpb_chip.toml
SIGNOFF_OUT := build/signoff

.PHONY: ci-function ci-early ci-reset unit signoff-bist

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_function

ci-early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/4_place.odb --out $(SIGNOFF_OUT)/ci_early

unit:
	@for script in tests/unit/run_*.sh; do echo "== $$script"; bash $$script || exit 1; done

# The whole flow to the GDS, sign-off on it, and the project's own checks.
# It takes hours.
signoff: gds handoff views-built
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/edpb_chip
	$(MAKE) --no-print-directory signoff-bist
	$(MAKE) --no-print-directory check-views
	$(MAKE) --no-print-directory check-scan SCAN_DB=$(FLOW_BUILD)/final.odb
	$(MAKE) --no-print-directory check-targets

# four-state reset simulation of the RTL, and its bad case
ci-reset:
	$(MAKE) --no-print-directory reset-sim
	$(MAKE) --no-print-directory reset-sim-bad

# Power and IR drop with BIST running on all seven macros, an estimate for
# the macro straps (design review finding 10)
signoff-bist:
	$(SIGNOFF) run signoff/edpb_chip_bist.toml --only power,ir --out $(SIGNOFF_OUT)/edpb_chip_bist

# entry point of the landing check
ci: ci-function unit ci-reset ci-flow ci-dft ci-early

clean-flow:
	rm -rf $(FLOW_BUILD)/*.sum $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/rotated
