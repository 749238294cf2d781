# MUTANT PROOFS
# Client 4's BIST done flag raised early survives the mutants check, since the registers
# read the eight flags only as their AND. The proof shows the register side unchanged
# with that flag beside the real one. The bad case feeds the mutated flag to all eight
# controllers, which the prover must refute.
FORMAL_DIR = $(abspath $(BUILD_DIR)/formal)
.PHONY: prove-mbist-done
prove-mbist-done:
	@rm -rf $(FORMAL_DIR)/mbist_done; mkdir -p $(FORMAL_DIR)/mbist_done
	@cp tests/formal/mbist_done/* $(FORMAL_DIR)/mbist_done/
	@cd $(FORMAL_DIR)/mbist_done && timeout 600 sby -f done.sby > done.log 2>&1; \
		tail -n 1 $(FORMAL_DIR)/mbist_done/done.log; \
		grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/mbist_done/done.log || { echo "mbist done proof FAIL"; exit 1; }
	@cd $(FORMAL_DIR)/mbist_done && timeout 600 sby -f done_bad.sby > done_bad.log 2>&1; \
		tail -n 1 $(FORMAL_DIR)/mbist_done/done_bad.log; \
		grep -q 'DONE (FAIL, rc=2)' $(FORMAL_DIR)/mbist_done/done_bad.log || { echo "mbist done bad case FAIL: not refuted"; exit 1; }
	@echo "mbist done proof PASS: the register side is unchanged, and the bad case is refuted"
