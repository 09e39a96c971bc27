# Patched sources of the panel timing ECO
#
# The frozen RTL, bench and specification stay as release 1.1 has them. The
# ECO's change is eco/panel_timing.patch, applied to a copy in ECO_SRC, and
# ECO_DESIGN is the patched design.json with its paths moved into that copy.

ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_PATCH := eco/panel_timing.patch
ECO_COPIED := rtl tb doc/interface.rst design.json

.PHONY: eco-sources eco-patch

eco-sources: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCH) design.json $(wildcard rtl/*.sv tb/*.sv) doc/interface.rst FORCE
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	@cp -r --parents $(ECO_COPIED) $(ECO_SRC).new/
	@patch -s -p1 -d $(ECO_SRC).new < $(ECO_PATCH)
	@$(PYTHON) scripts/eco_design.py $(ECO_SRC).new/design.json $(ECO_SRC) > $(ECO_BUILD)/design.json.new
	@rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC)
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# The patch is written from a working copy (ECO_WORK, with rtl/, tb/, doc/
# and design.json changed) against the frozen files.
ECO_WORK ?= $(ECO_BUILD)/work

eco-patch:
	@rm -rf $(ECO_BUILD)/frozen $(ECO_BUILD)/changed && mkdir -p $(ECO_BUILD)/frozen $(ECO_BUILD)/changed
	@cp -r --parents $(ECO_COPIED) $(ECO_BUILD)/frozen/
	@cd $(ECO_WORK) && cp -r --parents $(ECO_COPIED) $(abspath $(ECO_BUILD))/changed/
	cd $(ECO_BUILD) && diff -ruN frozen changed | sed -e 's|^--- frozen/\([^\t]*\).*|--- a/\1|' -e 's|^+++ changed/\([^\t]*\).*|+++ b/\1|' -e '/^diff -ruN/d' > $(abspath $(ECO_PATCH)) || test $$? -eq 1
