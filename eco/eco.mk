# LATE CHANGE: PATCHED SOURCES
# The base sources stay as they are. The late change's RTL and test changes are patches in eco/, applied to a copy
# under build/eco/src whose design.json names the copied files.
ECO_BUILD   := $(BUILD)/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := rtl tb sim tests design.json

.PHONY: eco-src

eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	sed -i -E 's#"(rtl|tb|sim|tests)/#"$(ECO_SRC)/\1/#g' $(ECO_SRC)/design.json

include eco/bench.mk
