# METAL-ONLY CHANGE: SYNTHESIS
# The flag mask's RTL goes through the base's synthesis rule unchanged. Its netlist is the equivalence reference
# and the source of the patch.
MECO_SYNTH_DIR ?= $(MECO_BUILD)/synth
MECO_PNR_DIR ?= $(MECO_BUILD)/pnr
MECO_DESIGN_JSON = $(MECO_SRC)/design.json
MECO_NETLIST = $(MECO_SYNTH_DIR)/redm.v

ifeq ($(ECO_INNER),)

.PHONY: meco-synth meco-patch meco-layout meco-gds

meco-synth: $(MECO_NETLIST)

$(MECO_NETLIST): $(MECO_DESIGN_JSON) tools/synth.tcl tools/synth.mk $(wildcard constraints/redm_*) eco/registers.py
	$(MAKE) -f Makefile ECO_INNER=1 synth DESIGN_JSON=$(MECO_DESIGN_JSON) SYNTH_DIR=$(MECO_SYNTH_DIR) THREADS=$(ECO_THREADS)
	python3 eco/registers.py $(ECO_SYNTH_DIR)/registers.tsv $(MECO_SYNTH_DIR)/registers.tsv \
	    > $(MECO_SYNTH_DIR)/registers_check.txt || { cat $(MECO_SYNTH_DIR)/registers_check.txt; exit 1; }
	cat $(MECO_SYNTH_DIR)/registers_check.txt

# METAL-ONLY CHANGE: PATCH ON SPARE CELLS
# The flag mask is written as a small module over nets of the guarded revision's final netlist, which are found by
# their function. Its logic is then mapped onto the spare types and given the nearest free spare cells of the
# guarded layout.
meco-patch: $(MECO_PNR_DIR)/metal_patch.txt

$(MECO_PNR_DIR)/patch.v $(MECO_PNR_DIR)/anchors.txt &: $(ECO_PNR_DIR)/final.odb meco/flag_mask.py eco/netlist.py
	mkdir -p $(MECO_PNR_DIR)/logs
	python3 meco/flag_mask.py --netlist $(ECO_PNR_DIR)/final.v --liberty $(LIBERTY) --module $(MECO_PNR_DIR)/patch.v \
	    --anchors $(MECO_PNR_DIR)/anchors.txt --report $(MECO_PNR_DIR)/flag_mask.txt \
	    > $(MECO_PNR_DIR)/logs/0_flag_mask.log 2>&1 || { tail -20 $(MECO_PNR_DIR)/logs/0_flag_mask.log; exit 1; }
	grep -E '^patch:' $(MECO_PNR_DIR)/flag_mask.txt

$(MECO_PNR_DIR)/metal_patch.txt: $(MECO_PNR_DIR)/patch.v $(MECO_PNR_DIR)/anchors.txt $(MECO_NETLIST) meco/spare_map.py \
                                 $(PNR_DIR)/spare_plan.tcl
	python3 meco/spare_map.py --module $(MECO_PNR_DIR)/patch.v --anchors $(MECO_PNR_DIR)/anchors.txt \
	    --def $(ECO_PNR_DIR)/final.def --plan $(PNR_DIR)/spare_plan.tcl --eco-netlist $(MECO_NETLIST) \
	    --liberty $(LIBERTY) --work $(MECO_PNR_DIR)/mapping --out $@.new --rename $(MECO_PNR_DIR)/spare_registers.txt \
	    --report $(MECO_PNR_DIR)/spare_map.txt > $(MECO_PNR_DIR)/logs/0_spare_map.log 2>&1 \
	    || { tail -20 $(MECO_PNR_DIR)/logs/0_spare_map.log; exit 1; }
	grep -E '^(patch|mapping|spares|used):' $(MECO_PNR_DIR)/spare_map.txt
	mv $@.new $@

# METAL-ONLY CHANGE: LAYOUT
# One stage on the guarded revision's final database: the spare cells are connected, the touched nets routed again,
# and every cell is checked to keep its master, place and orientation.
meco-layout: $(MECO_PNR_DIR)/final.odb

MECO_ENV = THREADS=$(ECO_THREADS) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) START_DIR=$(ECO_PNR_DIR) \
           BUILD_DIR=$(MECO_PNR_DIR) METAL_PATCH=$(MECO_PNR_DIR)/metal_patch.txt \
           SPARE_REGISTERS=$(MECO_PNR_DIR)/spare_registers.txt FLOW_TOOL_OPTIONS=$(FLOW_TOOL_OPTIONS)

$(MECO_PNR_DIR)/final.odb: $(MECO_PNR_DIR)/metal_patch.txt $(LATE_INPUTS) meco/1_metal.tcl eco/check_netlist.py eco/netlist.py
	mkdir -p $(MECO_PNR_DIR)/logs
	$(MECO_ENV) /usr/bin/time -f '1_metal: wall %e s, peak %M kB' -o $(MECO_PNR_DIR)/logs/1_metal.time \
	    timeout $(PNR_TIMEOUT) laypnr -threads $(ECO_THREADS) -exit meco/1_metal.tcl > $(MECO_PNR_DIR)/logs/1_metal.log 2>&1 \
	    || { tail -20 $(MECO_PNR_DIR)/logs/1_metal.log; exit 1; }
	grep -E '^(meco|meco_final):|^\[ERROR' $(MECO_PNR_DIR)/logs/1_metal.log || true
	cat $(MECO_PNR_DIR)/logs/1_metal.time
	python3 eco/check_netlist.py --reference $(MECO_NETLIST) --netlist $(MECO_PNR_DIR)/final.v --liberty $(LIBERTY) \
	    --report $(MECO_PNR_DIR)/final_netlist_check.txt \
	    > $(MECO_PNR_DIR)/logs/final_netlist_check.log 2>&1 \
	    || { head -12 $(MECO_PNR_DIR)/final_netlist_check.txt; rm -f $@; exit 1; }
	head -1 $(MECO_PNR_DIR)/final_netlist_check.txt

$(MECO_PNR_DIR)/final.def $(MECO_PNR_DIR)/final.v $(MECO_PNR_DIR)/final.spef $(MECO_PNR_DIR)/rerouted_nets.txt: $(MECO_PNR_DIR)/final.odb

# METAL-ONLY CHANGE: GDS AND PICTURE
# The picture shows the nets that the change routed again.
meco-gds: $(MECO_PNR_DIR)/final.gds $(MECO_PNR_DIR)/final.png

$(MECO_PNR_DIR)/final.gds: $(MECO_PNR_DIR)/final.odb flow/gds.py
	timeout 900 klayout -zz -r flow/gds.py -rd def_file=$(MECO_PNR_DIR)/final.def -rd gds_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(PLATFORM_LEF)" \
	    -rd cell_gds="$(PLATFORM_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(MECO_PNR_DIR)/logs/gds.log 2>&1 \
	    || { tail -5 $(MECO_PNR_DIR)/logs/gds.log; exit 1; }
	grep '^gds:' $(MECO_PNR_DIR)/logs/gds.log

$(MECO_PNR_DIR)/final.png: $(MECO_PNR_DIR)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_SETTINGS=$(FLOW_SETTINGS) PICTURE_DEF=$(MECO_PNR_DIR)/final.def PICTURE_FILE=$@ \
	    PICTURE_NETS=$(MECO_PNR_DIR)/rerouted_nets.txt \
	    timeout 300 openroad -no_splash -no_init -threads $(ECO_THREADS) -exit flow/picture.tcl \
	    > $(MECO_PNR_DIR)/logs/final.png.log 2>&1 || { tail -5 $(MECO_PNR_DIR)/logs/final.png.log; exit 1; }


# The [frozen] table of the metal-only sign-off names the used spare flops. The committed table must be the layout's.
$(MECO_BUILD)/redm_meco.frozen.toml: $(MECO_PNR_DIR)/final.odb meco/frozen_table.py
	python3 meco/frozen_table.py $(MECO_PNR_DIR)/spare_registers.txt $@

endif
