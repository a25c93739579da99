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

# TRIAL OF A DOUBLED FIX
# Two copies of the flag mask mapped onto the guarded layout's free spares, at the decoder and with the anchors moved
# to the arbiter's region and to the south-east corner. The mapping outcome is the record's. With the registers on
# u_cg_rob, which has 13 spare flops for 16, the mapper must stop.
MECO_TRIAL_DIR = $(MECO_BUILD)/trial
MECO_TRIAL = python3 meco/trial_double.py --patch $(MECO_PNR_DIR)/patch.v --anchors $(MECO_PNR_DIR)/anchors.txt \
             --def $(ECO_PNR_DIR)/final.def --plan $(PNR_DIR)/spare_plan.tcl --eco-netlist $(MECO_NETLIST) \
             --liberty $(LIBERTY)
MECO_TRIAL_ARBITER = --region module:u_bank_arbiter
MECO_TRIAL_CORNER = --region box:255,44,287,70

.PHONY: meco-trial

meco-trial: $(MECO_PNR_DIR)/patch.v $(MECO_PNR_DIR)/anchors.txt $(MECO_NETLIST)
	mkdir -p $(MECO_TRIAL_DIR)
	$(MECO_TRIAL) --copies 1 --work $(MECO_TRIAL_DIR)/single > $(MECO_TRIAL_DIR)/single.log 2>&1 \
	    || { tail -5 $(MECO_TRIAL_DIR)/single.log; exit 1; }
	cmp $(MECO_TRIAL_DIR)/single/metal_patch.txt $(MECO_PNR_DIR)/metal_patch.txt
	for trial in decoder "arbiter $(MECO_TRIAL_ARBITER)" "corner $(MECO_TRIAL_CORNER)"; do \
	  set -- $$trial; name=$$1; shift; \
	  $(MECO_TRIAL) "$$@" --work $(MECO_TRIAL_DIR)/$$name > $(MECO_TRIAL_DIR)/$$name.log 2>&1 \
	      || { tail -5 $(MECO_TRIAL_DIR)/$$name.log; exit 1; }; \
	  echo "$$name:"; grep -E '^(mapped|used|clusters|distance)' $(MECO_TRIAL_DIR)/$$name/summary.txt; \
	done
	for trial in "arbiter_rob $(MECO_TRIAL_ARBITER)" "corner_rob $(MECO_TRIAL_CORNER)"; do \
	  set -- $$trial; name=$$1; shift; \
	  if $(MECO_TRIAL) "$$@" --register-gate u_cg_rob.u_icg --work $(MECO_TRIAL_DIR)/$$name \
	      > $(MECO_TRIAL_DIR)/$$name.log 2>&1; then echo "meco-trial: $$name mapped, the record says it stops"; exit 1; fi; \
	  echo "$$name:"; grep -E '^(mapped|short)' $(MECO_TRIAL_DIR)/$$name/summary.txt || exit 1; \
	done
