ROOT := ../../..
OUT := $(ROOT)/build/egress/unit
RTL := $(ROOT)/sim/cells/ICGx1_ASAP7_75t_L.v \
	$(addprefix $(ROOT)/rtl/,gfpm_clock_gate.sv gfpm_scheduler.sv gfpm_reader.sv gfpm_prefetch.sv gfpm_header.sv gfpm_packer.sv gfpm_scrambler.sv)
DEPTHS := 4 8 12
LENGTHS := 64 65 66 67 68 1522 1600
VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-UNOPTFLAT --x-assign unique --x-initial unique --top-module egress_tb

.PHONY: run
run: $(foreach depth,$(DEPTHS),run-$(depth))

define depth_rules
$(OUT)/depth$(1)/Vegress_tb: egress_tb.sv $(RTL)
	$(VERILATOR) -GPREFETCH_DEPTH=$(1) --Mdir $(OUT)/depth$(1) -o Vegress_tb $(RTL) egress_tb.sv

.PHONY: run-$(1)
run-$(1): $(OUT)/depth$(1)/Vegress_tb
	$$< +test=directed
	$$< +test=random +enable=random +verilator+rand+reset+2 +verilator+seed+11
	$$< +test=latency
	$$< +test=order
	$$< +test=reset +verilator+seed+3
	$$< +test=random +enable=random +verilator+seed+5
	$$< +test=random +enable=spread +rate=2 +verilator+seed+6
	$$< +test=backlog +enable=bursts +verilator+seed+7
	$$< +test=turnover +length=64 +enable=all
	$$< +test=turnover +length=67 +enable=spread
	$(foreach length,$(LENGTHS),$$< +test=backlog +length=$(length) +enable=all
	$$< +test=backlog +length=$(length) +enable=spread
	)
endef

$(foreach depth,$(DEPTHS),$(eval $(call depth_rules,$(depth))))
