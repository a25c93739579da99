# HAND-OFF VIEWS
# laypnr writes the views from the final database. openroad and OpenSTA read each one back, and any failure
# stops the target.
HANDOFF_DIR ?= build/handoff
# The layout to hand off: the base's by default, build/eco/pnr for the guarded revision, build/meco/pnr for the
# metal-only one
HANDOFF_PNR ?= $(PNR_DIR)
HANDOFF_CORNERS ?= ss tt ff
HANDOFF_TIMEOUT ?= 900
HANDOFF_LEF ?= $(HANDOFF_DIR)/redm.lef
HANDOFF_MODEL_SDC = $(HANDOFF_DIR)/model_sdc/redm_func.sdc
HANDOFF_VIEWS = redm.gds redm.v redm_pg.v redm.lef redm_func.sdc redm_shift.sdc \
                $(foreach corner,$(HANDOFF_CORNERS),redm_$(corner).lib redm_$(corner).spef)
HANDOFF_CHECKS = $(HANDOFF_DIR)/logs/check_lef.pass $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/logs/check_corner_$(corner).pass)

HANDOFF_ENV = THREADS=$(THREADS) HANDOFF_DIR=$(HANDOFF_DIR) FINAL_DB=$(HANDOFF_PNR)/final.odb FINAL_DEF=$(HANDOFF_PNR)/final.def

# $(1) tool and options, $(2) script, $(3) log name, $(4) more environment
define handoff_run
	mkdir -p $(HANDOFF_DIR)/logs
	$(HANDOFF_ENV) $(4) /usr/bin/time -f '$(3): wall %e s, peak %M kB' -o $(HANDOFF_DIR)/logs/$(3).time \
	    timeout $(HANDOFF_TIMEOUT) $(1) -exit $(2) > $(HANDOFF_DIR)/logs/$(3).log 2>&1 \
	    || { grep -E '^FAIL|^check_|ERROR' $(HANDOFF_DIR)/logs/$(3).log || tail -20 $(HANDOFF_DIR)/logs/$(3).log; exit 1; }
	cat $(HANDOFF_DIR)/logs/$(3).time
endef

.PHONY: handoff handoff-redm handoff-redm_eco handoff-redm_meco handoff-views

# All three revisions: the base's views in build/handoff, the guarded revision's in build/eco/handoff and the
# metal-only revision's in build/meco/handoff
handoff: handoff-redm handoff-redm_eco handoff-redm_meco

handoff-redm: gds
	$(MAKE) -f Makefile handoff-views

handoff-redm_eco: eco-gds
	$(MAKE) -f Makefile handoff-views HANDOFF_PNR=$(BUILD)/eco/pnr HANDOFF_DIR=$(BUILD)/eco/handoff

handoff-redm_meco: meco-gds
	$(MAKE) -f Makefile handoff-views HANDOFF_PNR=$(BUILD)/meco/pnr HANDOFF_DIR=$(BUILD)/meco/handoff

handoff-views: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) $(HANDOFF_CHECKS)
	cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_VIEWS) > SHA256SUMS
	cd $(HANDOFF_DIR) && ls -l $(HANDOFF_VIEWS) | awk '{printf "%-16s %12d bytes\n", $$9, $$5}'
	cat $(HANDOFF_CHECKS)

# GDS
$(HANDOFF_DIR)/redm.gds: $(HANDOFF_PNR)/final.gds
	mkdir -p $(@D)
	cp $< $@.part && mv $@.part $@
	cmp $< $@

# NETLISTS, ABSTRACT AND CONSTRAINTS
# One session with all three corners, so that the written port budgets suit each of them.
$(HANDOFF_DIR)/redm.v $(HANDOFF_DIR)/redm_pg.v $(HANDOFF_DIR)/redm.lef $(HANDOFF_DIR)/redm_func.sdc $(HANDOFF_DIR)/redm_shift.sdc &: \
    $(HANDOFF_PNR)/final.odb $(SDC_INPUTS) $(SDC_SHIFT) $(FLOW_COMMON) flow/handoff_views.tcl
	$(call handoff_run,laypnr -threads $(THREADS),flow/handoff_views.tcl,views,SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT))

# TIMING MODEL CONSTRAINTS
# A run-time copy of the functional constraints without set_driving_cell. The copy of the SDC sources the
# stripped common file beside it.
$(HANDOFF_MODEL_SDC): $(SDC_FUNC) constraints/redm_common.tcl
	mkdir -p $(@D)
	cp $(SDC_FUNC) $@
	sed '/^[[:space:]]*set_driving_cell/d' constraints/redm_common.tcl > $(@D)/redm_common.tcl
	! grep -n set_driving_cell $@ $(@D)/redm_common.tcl

# CORNER VIEWS
$(HANDOFF_DIR)/redm_%.lib $(HANDOFF_DIR)/redm_%.spef: $(HANDOFF_PNR)/final.odb $(HANDOFF_MODEL_SDC) $(FLOW_COMMON) flow/handoff_corner.tcl
	$(call handoff_run,laypnr -threads $(THREADS),flow/handoff_corner.tcl,corner_$*,HANDOFF_CORNER=$* MODEL_SDC=$(HANDOFF_MODEL_SDC))

# READ-BACK CHECKS
$(HANDOFF_DIR)/logs/check_lef.pass: $(HANDOFF_LEF) $(HANDOFF_DIR)/redm.v $(HANDOFF_DIR)/redm_func.sdc $(HANDOFF_DIR)/redm_shift.sdc \
    $(HANDOFF_PNR)/final.def $(FLOW_COMMON) flow/handoff_check_lef.tcl
	rm -f $@
	$(call handoff_run,openroad -no_splash -no_init -threads $(THREADS),flow/handoff_check_lef.tcl,check_lef,HANDOFF_LEF=$(HANDOFF_LEF))
	grep '^check_lef' $(HANDOFF_DIR)/logs/check_lef.log > $@

$(HANDOFF_DIR)/logs/check_corner_%.pass: $(HANDOFF_DIR)/redm_%.lib $(HANDOFF_DIR)/redm_%.spef $(HANDOFF_DIR)/redm.v \
    flow/settings.tcl flow/handoff_check_corner.tcl
	rm -f $@
	$(call handoff_run,sta -no_splash -no_init -threads $(THREADS),flow/handoff_check_corner.tcl,check_corner_$*,HANDOFF_CORNER=$* HANDOFF_LIB=$(HANDOFF_DIR)/redm_$*.lib HANDOFF_SPEF=$(HANDOFF_DIR)/redm_$*.spef)
	grep '^check_corner' $(HANDOFF_DIR)/logs/check_corner_$*.log > $@
