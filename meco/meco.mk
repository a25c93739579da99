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
include meco/bench.mk
