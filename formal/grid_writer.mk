# GRID WRITER PROOF
# The original grid writer, with its input rules and invariants included, is proved against the block-symbol
# mutant made from a copy. Both jobs must end in PASS, and an undecided or timed-out job fails.
PROOF_SRC     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROOF_DIR     ?= $(or $(BUILD),build)/formal/grid_writer
PROOF_TIMEOUT ?= 1800

.PHONY: proof-grid-writer

proof-grid-writer:
	rm -rf $(PROOF_DIR)
	mkdir -p $(PROOF_DIR)/mutant/rtl
	sed '$$ s/^endmodule$$/`include "grid_writer_rules.vh"\nendmodule/' rtl/grid_writer.v > $(PROOF_DIR)/grid_writer.v
	grep -q '^`include "grid_writer_rules.vh"$$' $(PROOF_DIR)/grid_writer.v
	cp rtl/grid_writer.v $(PROOF_DIR)/mutant/rtl/
	patch -p1 -s -d $(PROOF_DIR)/mutant < $(PROOF_SRC)/mutants/block_symbol.patch
	sed 's/^module grid_writer #(/module grid_writer_block_symbol #(/' $(PROOF_DIR)/mutant/rtl/grid_writer.v \
	    > $(PROOF_DIR)/grid_writer_block_symbol.v
	grep -q '^module grid_writer_block_symbol #($$' $(PROOF_DIR)/grid_writer_block_symbol.v
	cp $(PROOF_SRC)/grid_writer_rules.vh $(PROOF_SRC)/grid_writer_rules.sby $(PROOF_SRC)/grid_writer_miter.sby \
	    $(PROOF_SRC)/grid_writer_miter.blacklist $(PROOF_DIR)/
	cd $(PROOF_DIR) && timeout $(PROOF_TIMEOUT) sby -f -d rules grid_writer_rules.sby > rules.log 2>&1 || { tail -5 rules.log; exit 1; }
	grep 'DONE (PASS' $(PROOF_DIR)/rules.log
	cd $(PROOF_DIR) && timeout $(PROOF_TIMEOUT) sby -f -d miter grid_writer_miter.sby > miter.log 2>&1 || { tail -5 miter.log; exit 1; }
	grep 'DONE (PASS' $(PROOF_DIR)/miter.log
