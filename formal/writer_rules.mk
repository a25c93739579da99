# WRITER INPUT RULES
# The two rules that the grid writer proof assumes are proved on the units that drive them, in a copy
# of the top with its glue and root clock gates and with every other unit cut free. Each job must
# end in PASS for its proof and its cover, and an undecided or timed-out job fails.
RULES_SRC     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
RULES_DIR     ?= $(or $(BUILD),build)/formal_rules
RULES_RTL     ?= rtl
RULES_TIMEOUT ?= 1800
RULES_UNITS   := fft_fifo cfg_decoder re_classifier pdsch_compactor cand_gen grid_writer gather_engine bank_arbiter \
                 bank_port grid_bank read_xbar reorder_buffer clock_gate reset_sync sync_cell

# rules_job(NAME): the top with NAME.vh included, every unit beside it, then the prove and cover tasks
define rules_job
	rm -rf $(RULES_DIR)/$(1)
	mkdir -p $(RULES_DIR)/$(1)
	sed '$$ s/^endmodule$$/`include "$(1).vh"\nendmodule/' $(RULES_RTL)/redm.v > $(RULES_DIR)/$(1)/redm.v
	grep -q '^`include "$(1).vh"$$' $(RULES_DIR)/$(1)/redm.v
	cp $(foreach unit,$(RULES_UNITS),$(RULES_RTL)/$(unit).v) $(RULES_DIR)/$(1)/
	cp $(RULES_SRC)/$(1).sby $(RULES_SRC)/$(1).vh $(RULES_SRC)/writer_rules_env.vh $(RULES_SRC)/icg_cell.v $(RULES_DIR)/$(1)/
	cd $(RULES_DIR)/$(1) && timeout $(RULES_TIMEOUT) sby -f -d proof $(1).sby prove > proof.log 2>&1 || { tail -5 proof.log; exit 1; }
	grep 'DONE (PASS' $(RULES_DIR)/$(1)/proof.log
	cd $(RULES_DIR)/$(1) && timeout $(RULES_TIMEOUT) sby -f -d cover $(1).sby cover > cover.log 2>&1 || { tail -5 cover.log; exit 1; }
	grep 'DONE (PASS' $(RULES_DIR)/$(1)/cover.log
endef

.PHONY: proof-writer-rules proof-duration-rule proof-block-start-rule

proof-writer-rules: proof-duration-rule proof-block-start-rule

proof-duration-rule:
	$(call rules_job,duration_rule)

proof-block-start-rule:
	$(call rules_job,block_start_rule)
