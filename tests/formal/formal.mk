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

# MACRO CLOCK GATES
# Each collar with its two macro clock gates, and the macro's model, against release 1.0's
# ungated collar, under free inputs and a free clock (tests/formal/macro_gates). The bad case
# enables the read gate of the descriptor collar from the write enable, which the prover must
# refute. The 128x64 proof took 17 to 29 minutes on this flow's machine, so each proof has
# 45 minutes before it is stopped, and a stopped proof fails.
MACRO_GATE_FILES := $(wildcard tests/formal/macro_gates/*) sim/cells/ICGx1_ASAP7_75t_L.v \
	$(wildcard sim/macros/*.v) rtl/gfpm_clock_gate.sv rtl/gfpm_sram_128x64.sv rtl/gfpm_sram_32x46.sv
.PHONY: prove-macro-gates
prove-macro-gates:
	@rm -rf $(FORMAL_DIR)/macro_gates; mkdir -p $(FORMAL_DIR)/macro_gates/bad
	@cp $(MACRO_GATE_FILES) $(FORMAL_DIR)/macro_gates/
	@cp $(MACRO_GATE_FILES) $(FORMAL_DIR)/macro_gates/bad/
	@sed -i 's/\.enable      (read_enable_q)/.enable      (write_enable_q)/' $(FORMAL_DIR)/macro_gates/bad/gfpm_sram_32x46.sv
	@! cmp -s rtl/gfpm_sram_32x46.sv $(FORMAL_DIR)/macro_gates/bad/gfpm_sram_32x46.sv \
		|| { echo "macro gate bad case FAIL: the read gate's enable was not found"; exit 1; }
	@cd $(FORMAL_DIR)/macro_gates && \
		{ timeout 2700 sby -f gates_128x64.sby > gates_128x64.log 2>&1 & \
		  timeout 2700 sby -f gates_32x46.sby > gates_32x46.log 2>&1 & \
		  cd bad && timeout 2700 sby -f gates_32x46.sby > gates_32x46.log 2>&1 & wait; }
	@status=0; for proof in gates_128x64 gates_32x46; do \
		tail -n 1 $(FORMAL_DIR)/macro_gates/$$proof.log; \
		grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/macro_gates/$$proof.log \
			|| { echo "macro gate proof $$proof FAIL"; status=1; }; done; \
	tail -n 1 $(FORMAL_DIR)/macro_gates/bad/gates_32x46.log; \
	grep -q 'DONE (FAIL, rc=2)' $(FORMAL_DIR)/macro_gates/bad/gates_32x46.log \
		|| { echo "macro gate bad case FAIL: not refuted"; status=1; }; \
	[ $$status -eq 0 ] && echo "macro gate proof PASS: both collars equal release 1.0's, and the bad case is refuted"; \
	exit $$status
