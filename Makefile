# edpb_chip physical design: synthesis to the GDS, its checks and sign-off

.DEFAULT_GOAL := place
HANDOFF := build/flow/handoff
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

handoff: handoff-files

images: $(FLOW_BUILD)/cts.png $(FLOW_BUILD)/route.png

congestion: $(FLOW_BUILD)/5_congestion.log

# Everything CI runs for the flow, in this order unless make runs jobs side
# by side. Any stage or check that fails, or cannot run, stops it with an error.
ci-flow: place check-views check-views-bad check-floorplan check-floorplan-bad
	@cat $(FLOW_BUILD)/times.txt 2>/dev/null || true

# RTL, bench and unit tests
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/edpb_chip.toml
SIGNOFF_OUT := build/signoff

.PHONY: ci-function ci-bench ci-mutants ci-early ci-reset ci-own ci-checks unit signoff-bist

# Sign-off's function groups in two runs side by side, on four cores in
# all. The bench model waits mostly on one long file that compiles on one
# core, so the bench and coverage run takes one core and the mutants, with
# their many short runs, take three.
ci-function: ci-bench ci-mutants

ci-bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage -j 1 --out $(SIGNOFF_OUT)/ci_function

ci-mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only mutants -j 3 --out $(SIGNOFF_OUT)/ci_mutants

ci-early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/4_place.odb -j $(THREADS) --out $(SIGNOFF_OUT)/ci_early

# one target for each unit test script
UNIT_TESTS := $(patsubst tests/unit/run_%.sh,unit-%,$(sort $(wildcard tests/unit/run_*.sh)))
.PHONY: $(UNIT_TESTS)

unit: $(UNIT_TESTS)
	@test -n "$(UNIT_TESTS)" || { echo "FAIL: no unit test scripts in tests/unit"; exit 1; }

$(UNIT_TESTS): unit-%:
	@echo "== tests/unit/run_$*.sh"; bash tests/unit/run_$*.sh

# The chip from a clean checkout: the flow to the GDS, then sign-off, the
# BIST-mode power run and the project's own checks. It takes hours. Each
# step runs even when one before it fails, so that one run reports every
# miss, and the target fails if any step did.
signoff: gds handoff-files views-built
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/edpb_chip || status=1; \
	$(MAKE) --no-print-directory signoff-bist || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory check-scan SCAN_DB=$(FLOW_BUILD)/final.odb || status=1; \
	$(MAKE) --no-print-directory check-targets || status=1; \
	$(MAKE) --no-print-directory reset-sim-routed || status=1; \
	if [ $$status -ne 0 ]; then echo "FAILED: make signoff, see the steps above"; fi; \
	exit $$status

# four-state reset simulation of the RTL, and its bad case
ci-reset: reset-sim reset-sim-bad

# Power and IR drop with BIST running on all seven macros, an estimate for
# the macro straps (design review finding 10)
signoff-bist:
	$(SIGNOFF) run signoff/edpb_chip_bist.toml --only power,ir --out $(SIGNOFF_OUT)/edpb_chip_bist

# Entry point of the landing check. Sign-off's function groups share no file
# with the rest, so they run side by side on eight threads in all. Of the six
# job slots the two function runs take one each and ci-own the other four,
# and more once a function run ends.
ci:
	$(MAKE) --no-print-directory -j6 --output-sync=target ci-function ci-own

# The flow stages up to scan stitching take four threads, so they run on
# their own. The checks, simulations and early sign-off after them take one
# thread each and share the job slots.
ci-own:
	@rm -f $(FLOW_BUILD)/times.txt
	$(MAKE) --no-print-directory scan
	$(MAKE) --no-print-directory THREADS=1 ci-checks

# Make gives a free job slot to the next job in its walk of this list, so
# whatever the longest jobs wait on is made before the .WAIT, and they come
# first after it.
ci-checks: scan $(SCAN_CHAINS) $(SCAN_BAD)/4_1_scan.odb .WAIT ci-early scan-sim scan-sim-bad ci-dft \
  ci-flow unit ci-reset check-tm2-space-bad

clean-flow:
	rm -rf $(FLOW_BUILD)/*.sum $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/rotated
