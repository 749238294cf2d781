ROOT := ../../..
OUT := $(ROOT)/build/control/unit
RTL := $(addprefix $(ROOT)/rtl/,gfpm_sync.sv gfpm_ahb.sv gfpm_cdc_bridge.sv gfpm_regs.sv)
SEEDS := 1 2 3

.PHONY: run xcheck
run: $(OUT)/Vgfpm_control_tb xcheck
	$(OUT)/Vgfpm_control_tb +verilator+rand+reset+0 | tee $(OUT)/zero.log | grep -E '^(TEST|ERROR|BENCH)'
	grep -q '^BENCH PASS' $(OUT)/zero.log
	for seed in $(SEEDS); do \
		$(OUT)/Vgfpm_control_tb +verilator+rand+reset+2 +verilator+seed+$$seed > $(OUT)/seed$$seed.log; \
		grep -E '^(ERROR|BENCH)' $(OUT)/seed$$seed.log; \
		grep -q '^BENCH PASS' $(OUT)/seed$$seed.log || exit 1; \
	done

$(OUT)/Vgfpm_control_tb: gfpm_control_tb.sv $(RTL)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module gfpm_control_tb \
		--Mdir $(OUT) -o Vgfpm_control_tb $(RTL) gfpm_control_tb.sv

xcheck: gfpm_control_xcheck_tb.sv $(RTL)
	mkdir -p $(OUT)
	iverilog -g2012 -o $(OUT)/xcheck.vvp $(RTL) gfpm_control_xcheck_tb.sv
	vvp -n $(OUT)/xcheck.vvp | tee $(OUT)/xcheck.log
	grep -q '^BENCH PASS' $(OUT)/xcheck.log
