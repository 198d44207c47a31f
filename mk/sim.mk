# Testbench simulation

SIM_DIR    = $(BUILD)/sim
SIM_BENCH  = $(SIM_DIR)/obj/langur_bev_tb
SIM_RTL    = $(sort $(wildcard rtl/common/*.v rtl/models/*.v rtl/stripe/*.v rtl/top/*.v))
SIM_JOBS  ?= 2
SIM_PERIOD = 0.943
TEST      ?= workload
SEED      ?= 1

# The kit's cell models are not Verilator-readable, so the clock gate cell has a model of its own
SIM_CELLS ?= tb/cells/ICGx2_ASAP7_75t_R.v

# Runs, with their extra plusargs
SIM_RUNS        = workload parking idle closed_loop park_to_full pose border resets gating regs stalls mbist

# Fault in every SRAM, as sign-off's run places it
# One SRAM alone, e.g. window bank 1 of stripe 3 (MBIST_FAIL bit 8 + 6p + k):
# make sim TEST=mbist SIM_FAULT=u_stripe3.u_state_window.u_bank1.u_ram SIM_FAIL_MASK=08000000
SIM_FAULT      ?= u_ram
SIM_FAIL_MASK  ?= ffffffff
SIM_ARGS_mbist  = '+sram_fault=$(SIM_FAULT)' +mbist_fail_mask=$(SIM_FAIL_MASK)

# The STATUS order sweep follows the register checks
SIM_ARGS_regs = +status_order

# Random register contents at the start, as gate-level sign-off uses
ifdef SIM_RANDOM
SIM_ARGS_START = +verilator+rand+reset+2 +verilator+seed+$(SIM_RANDOM)
endif

.PHONY: sim sim-build sim-all sim-force

sim-build: $(SIM_BENCH)

$(SIM_BENCH): tb/langur_bev_tb.sv rtl/langur_config.vh $(SIM_RTL) | $(SIM_CELLS)
	verilator --binary --timing -O3 --x-assign fast --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
	    --timescale 1ns/1ps --top-module langur_bev_tb -Irtl -j $(SIM_JOBS) \
	    --Mdir $(SIM_DIR)/obj -o langur_bev_tb $(SIM_CELLS) $(SIM_RTL) tb/langur_bev_tb.sv

$(SIM_CELLS):
	@echo "sim: $@ is missing; point SIM_CELLS at a simulation model of ICGx2_ASAP7_75t_R"
	@false

# One run, e.g. make sim TEST=stalls SEED=3
sim: $(SIM_BENCH)
	./$(SIM_BENCH) +test=$(TEST) +seed=$(SEED) $(SIM_ARGS_$(TEST)) $(SIM_ARGS_START) +period_ns=$(SIM_PERIOD) | tee $(SIM_DIR)/run.$(TEST).log

$(SIM_DIR)/run.%.log: $(SIM_BENCH) sim-force
	-./$(SIM_BENCH) +test=$* +seed=$(SEED) $(SIM_ARGS_$*) $(SIM_ARGS_START) +period_ns=$(SIM_PERIOD) > $@ 2>&1

# Every run, two at a time with make -j2, and the CPU time that sign-off counts
sim-all: $(foreach run,$(SIM_RUNS),$(SIM_DIR)/run.$(run).log)
	@for run in $(SIM_RUNS); do \
	    log=$(SIM_DIR)/run.$$run.log; \
	    printf '%-14s %-12s %8s s\n' $$run "$$(grep -o '^BENCH [A-Z]*' $$log | tail -1)" \
	        "$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log)"; \
	done | tee $(SIM_DIR)/summary.txt
	@awk '{ total += $$(NF-1) } END { printf "all runs: %.1f s of CPU time\n", total }' $(SIM_DIR)/summary.txt
