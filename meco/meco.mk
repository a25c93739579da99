# METAL-ONLY CHANGE: PATCHED SOURCES
# The flag mask's RTL and test changes are patches in meco/, applied on top of the guarded revision's sources.
MECO_BUILD   := $(BUILD)/meco
MECO_SRC     := $(MECO_BUILD)/src
MECO_PATCHES := $(sort $(wildcard meco/*.patch))

.PHONY: meco-src

meco-src: $(MECO_SRC)/design.json

$(MECO_SRC)/design.json: $(ECO_SRC)/design.json $(MECO_PATCHES) meco/meco.mk
	rm -rf $(MECO_SRC)
	mkdir -p $(MECO_SRC)
	cp -r $(ECO_SRC)/. $(MECO_SRC)/
	for patch in $(MECO_PATCHES); do patch -p1 -s -d $(MECO_SRC) < $$patch || exit 1; done
	sed -i -E 's#$(ECO_SRC)/#$(MECO_SRC)/#g' $(MECO_SRC)/design.json

include tools/meco.mk
include meco/bench.mk

# The nets that the change routed again in yellow, and the spare cells in red, over the final layout
$(MECO_BUILD)/pnr/changes.png: $(MECO_BUILD)/pnr/final.odb scripts/layout_overlay.py
	python3 scripts/layout_overlay.py --def $(MECO_BUILD)/pnr/final.def --lef $(OVERLAY_LEF) --prefix spare_ \
	    --nets $(MECO_BUILD)/pnr/rerouted_nets.txt --out $@


# The chains are the guarded layout's, with the used spare flops under their registers' names.
$(MECO_BUILD)/pnr/scan_chains.txt: $(MECO_BUILD)/pnr/final.odb meco/rename_chains.py
	python3 meco/rename_chains.py $(ECO_PNR_DIR)/scan_chains.txt $(MECO_BUILD)/pnr/spare_registers.txt $@
