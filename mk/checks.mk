# Flat timing, power ratios and total static drop

CHECKS_DIR = $(BUILD)/checks
STA       ?= sta

comma := ,

# Top under check, release 1.0's unless given
TOP_RESULTS ?= $(BEV_RESULTS)
TOP_SIGNOFF ?= $(BUILD)/signoff/langur_bev
TOP_RTL     ?= rtl

# Flat timing sources
# FLAT_SOURCE picks the netlists and parasitics: signoff (each level's
# sign-off run), flow (ORFS 6_final files) or placed (3_place databases, with
# parasitics estimated from placement by make flat-placed-views).
FLAT_SOURCE ?= signoff
FLAT_DIR     = $(CHECKS_DIR)/flat-$(FLAT_SOURCE)
FLAT_RUNS    = slow.func slow.shift fast.func fast.shift

ifeq ($(FLAT_SOURCE),signoff)
FLAT_TOP_NETLIST      ?= $(TOP_SIGNOFF)/layout/final.v
FLAT_STRIPE_NETLIST   ?= $(BUILD)/signoff/langur_stripe/layout/final.v
FLAT_TOP_SPEF_slow    ?= $(TOP_SIGNOFF)/parasitics/SS.spef
FLAT_TOP_SPEF_fast    ?= $(TOP_SIGNOFF)/parasitics/FF.spef
FLAT_STRIPE_SPEF_slow ?= $(BUILD)/signoff/langur_stripe/parasitics/SS.spef
FLAT_STRIPE_SPEF_fast ?= $(BUILD)/signoff/langur_stripe/parasitics/FF.spef
FLAT_TOP_SPEF_typical    ?= $(TOP_SIGNOFF)/parasitics/TT.spef
FLAT_STRIPE_SPEF_typical ?= $(BUILD)/signoff/langur_stripe/parasitics/TT.spef
else ifeq ($(FLAT_SOURCE),flow)
FLAT_TOP_NETLIST      ?= $(BUILD)/flow/langur_bev/results/asap7/langur_bev/base/6_final.v
FLAT_STRIPE_NETLIST   ?= $(BUILD)/flow/langur_stripe/results/asap7/langur_stripe/base/6_final.v
FLAT_TOP_SPEF_slow    ?= $(BUILD)/flow/langur_bev/results/asap7/langur_bev/base/6_final.spef
FLAT_TOP_SPEF_fast    ?= $(BUILD)/flow/langur_bev/results/asap7/langur_bev/base/6_final.spef
FLAT_STRIPE_SPEF_slow ?= $(BUILD)/flow/langur_stripe/results/asap7/langur_stripe/base/6_final.spef
FLAT_STRIPE_SPEF_fast ?= $(BUILD)/flow/langur_stripe/results/asap7/langur_stripe/base/6_final.spef
FLAT_TOP_SPEF_typical    ?= $(BUILD)/flow/langur_bev/results/asap7/langur_bev/base/6_final.spef
FLAT_STRIPE_SPEF_typical ?= $(BUILD)/flow/langur_stripe/results/asap7/langur_stripe/base/6_final.spef
else ifeq ($(FLAT_SOURCE),placed)
FLAT_PLACED_DIR        = $(CHECKS_DIR)/placed
FLAT_TOP_NETLIST      ?= $(FLAT_PLACED_DIR)/langur_bev.v
FLAT_STRIPE_NETLIST   ?= $(FLAT_PLACED_DIR)/langur_stripe.v
FLAT_TOP_SPEF_slow    ?= $(FLAT_PLACED_DIR)/langur_bev.spef
FLAT_TOP_SPEF_fast    ?= $(FLAT_PLACED_DIR)/langur_bev.spef
FLAT_STRIPE_SPEF_slow ?= $(FLAT_PLACED_DIR)/langur_stripe.spef
FLAT_STRIPE_SPEF_fast ?= $(FLAT_PLACED_DIR)/langur_stripe.spef
FLAT_TOP_SPEF_typical    ?= $(FLAT_PLACED_DIR)/langur_bev.spef
FLAT_STRIPE_SPEF_typical ?= $(FLAT_PLACED_DIR)/langur_stripe.spef
else
$(error FLAT_SOURCE is $(FLAT_SOURCE), not signoff, flow or placed)
endif

# Set FLAT_NO_SPEF=1 to time with pin loads only
FLAT_NO_SPEF ?=

# Settings of one session, by corner and mode
flat_settings = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC=constraints/langur_bev.$(2).sdc \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_STRIPE_NETLIST=$(FLAT_STRIPE_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(1)) FLAT_STRIPE_SPEF=$(FLAT_STRIPE_SPEF_$(1)) FLAT_NO_SPEF=$(FLAT_NO_SPEF)

.PHONY: flat-timing flat-timing-runs flat-placed-views

# Time the top over its four partitions at each corner and mode, two sessions at a time
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_RUNS:%=$(FLAT_DIR)/%.log) $(FLAT_DIR)/summary.txt
	@echo "flat-timing: $(FLAT_TOP_NETLIST) over $(FLAT_STRIPE_NETLIST)"
	@$(MAKE) --no-print-directory -j2 flat-timing-runs
	@for run in $(FLAT_RUNS); do \
	  log=$(FLAT_DIR)/$$run.log; \
	  setup=$$(sed -n 's/^FIGURE setup_wns_ps //p' $$log); \
	  hold=$$(sed -n 's/^FIGURE hold_wns_ps //p' $$log); \
	  crossing_setup=$$(awk '/^FIGURE crossing_setup_/ { if (worst == "" || $$3 < worst) worst = $$3 } END { print worst }' $$log); \
	  crossing_hold=$$(awk '/^FIGURE crossing_hold_/ { if (worst == "" || $$3 < worst) worst = $$3 } END { print worst }' $$log); \
	  offset=$$(sed -n 's/^FIGURE clock_offset_max_ps //p' $$log); \
	  spread=$$(sed -n 's/^FIGURE clock_spread_ps //p' $$log); \
	  if [ -z "$$setup" ] || [ -z "$$hold" ] || [ -z "$$crossing_setup" ] || [ -z "$$crossing_hold" ] || [ -z "$$spread" ]; then \
	    echo "FAIL $$run: figures missing from $$log, unclocked registers: $$(sed -n 's/^FIGURE unclocked_registers_//p' $$log | tr '\n' ' ')"; continue; \
	  fi; \
	  unclocked=$$(awk '/^FIGURE unclocked_registers_/ { total += $$3 } END { print total + 0 }' $$log); \
	  verdict=$$(awk -v s=$$setup -v h=$$hold -v u=$$unclocked 'BEGIN { print (s >= 0 && h >= 0 && u == 0) ? "PASS" : "FAIL" }'); \
	  echo "$$verdict $$run: setup WNS $$setup ps (across partitions $$crossing_setup), hold WNS $$hold ps (across $$crossing_hold), clk at the partitions' registers up to $$offset ps off the top's mean, spread $$spread ps, $$unclocked registers unclocked"; \
	done | tee $(FLAT_DIR)/summary.txt; \
	! grep -q '^FAIL' $(FLAT_DIR)/summary.txt

flat-timing-runs: $(FLAT_RUNS:%=$(FLAT_DIR)/%.log)

# One session; the log is kept under its own name only when the session ran to its end
$(FLAT_DIR)/%.log: scripts/flat_timing.tcl
	@echo "flat-timing: $* session started"
	@$(call flat_settings,$(basename $*),$(subst .,,$(suffix $*))) \
	  $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl > $@.run 2>&1 \
	  || { grep -v '^Warning' $@.run | tail -20; echo "FAIL $*: flat timing did not run, see $@.run"; exit 1; }
	@mv $@.run $@
	@echo "flat-timing: $* done, $$(grep -c '^FIGURE' $@) figures"

# Netlists of both levels and placement parasitics, from the placed databases
FLAT_PLACED_LEVELS ?= langur_bev langur_stripe
flat-placed-views:
	@mkdir -p $(CHECKS_DIR)/placed
	for level in $(FLAT_PLACED_LEVELS); do \
	  printf '%s\n' "read_liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz" \
	    "read_db $(FLOW_WORK)/$$level/results/asap7/$$level/$(FLOW_VARIANT)/3_place.odb" \
	    "source $(FLOW_HOME)/platforms/asap7/setRC.tcl" \
	    "estimate_parasitics -placement -spef_file $(CHECKS_DIR)/placed/$$level.spef" \
	    "write_verilog $(CHECKS_DIR)/placed/$$level.v" > $(CHECKS_DIR)/placed/$$level.tcl; \
	  $(OPENROAD) -no_init -no_splash -exit $(CHECKS_DIR)/placed/$$level.tcl > $(CHECKS_DIR)/placed/$$level.log 2>&1 \
	    || { tail $(CHECKS_DIR)/placed/$$level.log; exit 1; }; \
	done

# Power ratios
# Each workload run of the testbench on RTL gives its window. The same run
# on the netlists of both levels records the window's activity, and OpenSTA
# turns it into power at the typical corner.
POWER_DIR     = $(CHECKS_DIR)/power-$(FLAT_SOURCE)
POWER_RUNS    = workload parking idle
POWER_PERIOD  = 0.943
POWER_SIM     = $(POWER_DIR)/obj/power_sim
POWER_SCOPE   = power_ratios_top/bench/dut
POWER_MODELS  = rtl/models/fakeram_256x64.v rtl/models/fakeram_256x128.v rtl/models/fakeram7_64x256.v

# The RTL as make sim reads it, listed here since sim.mk is read after this file
POWER_RTL_SOURCES = $(sort $(wildcard $(addprefix $(TOP_RTL)/,common/*.v models/*.v stripe/*.v top/*.v)))

# Window of each run, and the levels whose SRAMs must stay disabled in it
POWER_WINDOW_workload = steady
POWER_WINDOW_parking  = steady
POWER_WINDOW_idle     = idle
POWER_STOPPED_workload =
POWER_STOPPED_parking  = u_stripe0 u_stripe3
POWER_STOPPED_idle     = top u_stripe0 u_stripe1 u_stripe2 u_stripe3

.PHONY: power-ratios power-sim
.SECONDARY: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/rtl.$(run).log $(POWER_DIR)/gate.$(run).saif \
              $(POWER_DIR)/sram.$(run).log $(POWER_DIR)/window.$(run).activity)

# Judge idle and parking power against full load, and tabulate each run by level
power-ratios: $(POWER_RUNS:%=$(POWER_DIR)/power.%.log) $(POWER_RUNS:%=$(POWER_DIR)/sram.%.log)
	@$(PYTHON) scripts/power_ratios.py judge --workload $(POWER_DIR)/power.workload.log \
	  --parking $(POWER_DIR)/power.parking.log --idle $(POWER_DIR)/power.idle.log | tee $(POWER_DIR)/summary.txt
	@$(PYTHON) scripts/power_ratios.py table --output $(POWER_DIR)/table.txt \
	  $(foreach run,$(POWER_RUNS),--$(run) $(POWER_DIR)/power.$(run).log --$(run)-srams $(POWER_DIR)/sram.$(run).log) \
	  > $(POWER_DIR)/table.log; status=$$?; grep -v '^FIGURE' $(POWER_DIR)/table.log; \
	  grep '^FAIL' $(POWER_DIR)/table.log >> $(POWER_DIR)/summary.txt; \
	  [ $$status -eq 0 ] || echo "FAIL: the power table was not written" | tee -a $(POWER_DIR)/summary.txt
	@for run in $(POWER_RUNS); do \
	  total=$$(sed -n 's/^FIGURE sram_enabled_cycles_total //p' $(POWER_DIR)/sram.$$run.log); \
	  if [ -z "$$total" ]; then echo "FAIL: $$run: no SRAM enable count"; continue; fi; \
	  echo "$$run: $$total SRAM-enabled cycles, summed over the 32 SRAMs"; \
	  grep '^FAIL' $(POWER_DIR)/sram.$$run.log; \
	done | tee -a $(POWER_DIR)/summary.txt
	@! grep -q '^FAIL' $(POWER_DIR)/summary.txt

power-sim: $(POWER_SIM)

# Window of one run from the testbench on RTL, built here with make sim's rule
POWER_RTL_BENCH = $(POWER_DIR)/rtl/obj/langur_bev_tb
$(POWER_RTL_BENCH): tb/langur_bev_tb.sv rtl/langur_config.vh $(POWER_RTL_SOURCES)
	@mkdir -p $(POWER_DIR)/rtl
	@$(MAKE) --no-print-directory sim-build SIM_DIR=$(POWER_DIR)/rtl > $(POWER_DIR)/rtl.build.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/rtl.build.log; echo "FAIL: the RTL testbench did not build"; exit 1; }

$(POWER_DIR)/rtl.%.log: $(POWER_RTL_BENCH)
	@mkdir -p $(POWER_DIR)
	./$(POWER_RTL_BENCH) +test=$* +seed=1 +period_ns=$(POWER_PERIOD) > $@.run 2>&1
	@grep -q '^BENCH PASS' $@.run || { tail -20 $@.run; echo "FAIL: the $* run on RTL did not pass"; exit 1; }
	@grep -q '^FIGURE $(POWER_WINDOW_$*)_end_ns' $@.run || { echo "FAIL: the $* run printed no $(POWER_WINDOW_$*) window"; exit 1; }
	@mv $@.run $@

# Gate-level testbench on the netlists of both levels
# The simulator sets no trace activity flag where the testbench's clock
# process loops back after its falling edge, so the clocks would be recorded
# as never toggling. The trace cleanup is patched to leave every flag set, so
# every signal is compared at every time step of the window.
$(POWER_SIM): scripts/power_ratios.sv tb/langur_bev_tb.sv $(POWER_MODELS) $(FLAT_TOP_NETLIST) $(FLAT_STRIPE_NETLIST) | $(GSIM_CELLS)
	@mkdir -p $(POWER_DIR)
	@echo "power: building the gate-level testbench on $(FLAT_TOP_NETLIST) and $(FLAT_STRIPE_NETLIST)"
	verilator --main --exe --timing --trace-saif \
	    -Wno-fatal -Wno-lint -Wno-style --x-assign fast --x-initial unique --timescale 1ns/1ps \
	    --top-module power_ratios_top -Irtl --Mdir $(POWER_DIR)/obj -o power_sim \
	    $(GSIM_CELLS) $(POWER_MODELS) $(FLAT_STRIPE_NETLIST) $(FLAT_TOP_NETLIST) tb/langur_bev_tb.sv scripts/power_ratios.sv \
	    > $(POWER_DIR)/build.log 2>&1 || { grep -m20 '%Error' $(POWER_DIR)/build.log; exit 1; }
	@cleanup=$$(grep -l '__trace_cleanup(void' $(POWER_DIR)/obj/*.cpp | grep -v Slow); \
	  test -n "$$cleanup" || { echo "FAIL: no trace cleanup found to patch"; exit 1; }; \
	  sed -i 's/__Vm_activity = false;/__Vm_activity = true;/; s/\(__Vm_traceActivity\[__Vilp1\]\) = 0U;/\1 = 1U;/' $$cleanup; \
	  grep -q '__Vm_traceActivity\[__Vilp1\] = 1U;' $$cleanup || { echo "FAIL: trace cleanup in $$cleanup not patched"; exit 1; }
	/usr/bin/time -f "power: C++ build took %e s" $(MAKE) --no-print-directory -C $(POWER_DIR)/obj -f Vpower_ratios_top.mk -j 2 \
	    > $(POWER_DIR)/build.cpp.log 2>&1 || { tail -20 $(POWER_DIR)/build.cpp.log; exit 1; }
	@tail -1 $(POWER_DIR)/build.cpp.log

# Activity of one run's window on the netlists
# The run stops at the window's end, so the testbench's final verdict is not
# reached; any error it printed up to then fails the run.
$(POWER_DIR)/gate.%.saif: $(POWER_SIM) $(POWER_DIR)/rtl.%.log
	@from=$$(sed -n 's/^FIGURE $(POWER_WINDOW_$*)_start_ns //p' $(POWER_DIR)/rtl.$*.log); \
	to=$$(sed -n 's/^FIGURE $(POWER_WINDOW_$*)_end_ns //p' $(POWER_DIR)/rtl.$*.log); \
	echo "power: $* window $$from to $$to ns on the netlists"; \
	/usr/bin/time -f "power: $* run took %e s" ./$(POWER_SIM) +test=$* +seed=1 +period_ns=$(POWER_PERIOD) \
	  +saif=$@.run +from_ns=$$from +to_ns=$$to > $(POWER_DIR)/gate.$*.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/gate.$*.log; echo "FAIL: the $* run on the netlists stopped"; exit 1; }
	@tail -1 $(POWER_DIR)/gate.$*.log
	@! grep -m10 '^ERROR' $(POWER_DIR)/gate.$*.log || { echo "FAIL: the $* run on the netlists reported errors"; exit 1; }
	@grep -q '^POWER window closes' $(POWER_DIR)/gate.$*.log || { echo "FAIL: the $* run on the netlists did not reach the window's end"; exit 1; }
	@mv $@.run $@

# Pin activity of one run's window, and its SRAM enables
$(POWER_DIR)/sram.%.log $(POWER_DIR)/window.%.activity: $(POWER_DIR)/gate.%.saif scripts/power_ratios.py
	@from=$$(sed -n 's/^FIGURE $(POWER_WINDOW_$*)_start_ns //p' $(POWER_DIR)/rtl.$*.log); \
	to=$$(sed -n 's/^FIGURE $(POWER_WINDOW_$*)_end_ns //p' $(POWER_DIR)/rtl.$*.log); \
	$(PYTHON) scripts/power_ratios.py window --saif $< --output $(POWER_DIR)/window.$*.activity \
	  --from-ns $$from --to-ns $$to --period-ns $(POWER_PERIOD) --scope $(POWER_SCOPE) \
	  --netlist $(FLAT_TOP_NETLIST) --netlist $(FLAT_STRIPE_NETLIST) --test $* \
	  --idle-levels "$(POWER_STOPPED_$*)" > $(POWER_DIR)/sram.$*.log.run || status=$$?; \
	case "$${status:-0}" in \
	  0|2) ;; \
	  *) grep -v '^FIGURE' $(POWER_DIR)/sram.$*.log.run | tail -20; exit 1;; \
	esac
	@mv $(POWER_DIR)/sram.$*.log.run $(POWER_DIR)/sram.$*.log
	@grep -v '^FIGURE\|^u_' $(POWER_DIR)/sram.$*.log | tail -3

# Power of one run's window
$(POWER_DIR)/power.%.log: $(POWER_DIR)/window.%.activity scripts/power_ratios.tcl
	@POWER_TEST=$* POWER_SDC=constraints/langur_bev.func.sdc POWER_ACTIVITY=$< \
	  POWER_TOP_NETLIST=$(FLAT_TOP_NETLIST) POWER_STRIPE_NETLIST=$(FLAT_STRIPE_NETLIST) \
	  POWER_TOP_SPEF=$(FLAT_TOP_SPEF_typical) POWER_STRIPE_SPEF=$(FLAT_STRIPE_SPEF_typical) POWER_NO_SPEF=$(FLAT_NO_SPEF) \
	  $(STA) -no_init -no_splash -exit scripts/power_ratios.tcl > $@.run 2>&1 \
	  || { grep -v '^Warning' $@.run | tail -20; echo "FAIL: power of the $* run"; exit 1; }
	@mv $@.run $@
	@grep '^FIGURE cell_power_mw\|^FIGURE macro_power_mw' $@

# SRAM enables against the schedule
# A counter bound to each SRAM model counts its reads and writes in the RTL
# runs. The script derives from each run's case the reads and writes that
# the specification's schedule makes, and fails on any enable beyond them.
SRAM_ENABLES_DIR   = $(CHECKS_DIR)/sram-enables
SRAM_ENABLES_BENCH = $(SRAM_ENABLES_DIR)/obj/langur_bev_tb
SRAM_ENABLES_RUNS  = workload parking

# BIST runs ahead of each run's frames
SRAM_ENABLES_MBIST_workload = 1
SRAM_ENABLES_MBIST_parking  = 0

.PHONY: sram-enables power-selftest

sram-enables: $(SRAM_ENABLES_RUNS:%=$(SRAM_ENABLES_DIR)/run.%.log)
	@status=0; \
	$(foreach run,$(SRAM_ENABLES_RUNS),$(PYTHON) scripts/sram_enables.py --log $(SRAM_ENABLES_DIR)/run.$(run).log \
	  --case tests/cases/$(run) --test $(run) --mbist-runs $(SRAM_ENABLES_MBIST_$(run)) \
	  --table $(SRAM_ENABLES_DIR)/table.$(run).txt || status=1;) \
	exit $$status

$(SRAM_ENABLES_BENCH): tb/sram_enables.sv tb/langur_bev_tb.sv rtl/langur_config.vh $(POWER_RTL_SOURCES)
	@mkdir -p $(SRAM_ENABLES_DIR)
	@echo "sram-enables: building the testbench with a counter on each SRAM"
	@verilator --binary --timing -O3 --x-assign fast --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
	    --timescale 1ns/1ps --top-module langur_bev_tb -Irtl -j $(SIM_JOBS) \
	    --Mdir $(SRAM_ENABLES_DIR)/obj -o langur_bev_tb $(SIM_CELLS) $(SIM_RTL) tb/langur_bev_tb.sv tb/sram_enables.sv \
	    > $(SRAM_ENABLES_DIR)/build.log 2>&1 || { tail -20 $(SRAM_ENABLES_DIR)/build.log; echo "FAIL: the testbench did not build"; exit 1; }

$(SRAM_ENABLES_DIR)/run.%.log: $(SRAM_ENABLES_BENCH)
	@echo "sram-enables: $* run"
	@./$(SRAM_ENABLES_BENCH) +test=$* +seed=1 +period_ns=$(POWER_PERIOD) > $@.run 2>&1 \
	  || { tail -20 $@.run; echo "FAIL: the $* run stopped"; exit 1; }
	@mv $@.run $@

# Each power check on a bad input
power-selftest:
	@mkdir -p $(SELFTEST_DIR)
	@$(call must_fail,sram_enables,FAIL: u_stripe2.u_line_buffer.u_line0.u_ram reads in 151 cycles, \
	  $(PYTHON) scripts/sram_enables.py --log tests/cases/sram_enables_unused_read.log --case tests/cases/parking \
	    --test parking --table $(SELFTEST_DIR)/sram_enables.txt)
	@$(call must_fail,power_annotated,cell pins carry activity from the window, \
	  env POWER_TEST=parking POWER_SDC=constraints/langur_bev.func.sdc POWER_NO_SPEF=1 \
	    POWER_ACTIVITY=tests/cases/power_ratios_few_pins.activity \
	    POWER_TOP_NETLIST=$(FLAT_TOP_NETLIST) POWER_STRIPE_NETLIST=$(FLAT_STRIPE_NETLIST) \
	  $(STA) -no_init -no_splash -exit scripts/power_ratios.tcl)
	@echo "power-selftest: every power check failed on its bad input"

# Total static drop
# Each level's report.json from a sign-off run that includes ir
DROP_TOP_REPORT    ?= $(TOP_SIGNOFF)/report.json
DROP_STRIPE_REPORT ?= $(BUILD)/signoff/langur_stripe/report.json

.PHONY: drop-total
drop-total:
	@mkdir -p $(CHECKS_DIR)
	@status=0; $(PYTHON) scripts/drop_total.py --top $(DROP_TOP_REPORT) --partition $(DROP_STRIPE_REPORT) \
	  > $(CHECKS_DIR)/drop_total.txt || status=1; cat $(CHECKS_DIR)/drop_total.txt; exit $$status

# Scan inputs of the partition
# The top's functional constraints cut every path to the partitions' scan_in
# pins. This check shows on the partition's netlist that each scan_in bit
# reaches only SI pins of scan flip-flops whose SE follows scan_en.
SCAN_INPUTS_NETLIST ?= $(STRIPE_RESULTS)/6_final.v
SCAN_INPUTS_LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_INPUTS_LIBERTY  = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT, \
                         $(wildcard $(SCAN_INPUTS_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
                       $(SCAN_INPUTS_LIB_DIR)/fakeram_256x128.lib $(SCAN_INPUTS_LIB_DIR)/fakeram7_64x256.lib

# Check one netlist: $(call scan_inputs_check,NETLIST,MODULE[,EXTRA])
scan_inputs_check = $(PYTHON) scripts/check_scan_inputs.py --netlist $(1) --module $(2) \
	$(addprefix --liberty ,$(SCAN_INPUTS_LIBERTY)) --scan-in 'scan_in[*]' --scan-enable scan_en $(3)

# The top's lockup latches, at the hops between gated clocks and where a
# chain enters a partition, carry only scan data: the top's functional
# constraints cut the paths from them, and this check shows on the top's
# netlist that each one's output reaches only SI pins of scan flops whose SE
# follows scan_en, as each top scan_in bit does, or a partition's scan_in
# pin, which the partition's own check above proves.
SCAN_HOPS_NETLIST ?= $(TOP_RESULTS)/6_final.v
SCAN_HOPS_CELLS   ?= scan_lockup*
SCAN_HOPS_LIBERTY  = $(SCAN_INPUTS_LIBERTY) $(SCAN_INPUTS_LIB_DIR)/fakeram_256x64.lib \
                     $(HANDOFF_DIR)/langur_stripe/langur_stripe_slow.lib

.PHONY: check-scan-inputs
check-scan-inputs:
	@mkdir -p $(CHECKS_DIR)
	@echo "check-scan-inputs: $(SCAN_INPUTS_NETLIST)"
	@$(call scan_inputs_check,$(SCAN_INPUTS_NETLIST),langur_stripe) 2>&1 | tee $(CHECKS_DIR)/scan_inputs.txt
	@tail -n 1 $(CHECKS_DIR)/scan_inputs.txt | grep -qx PASS
	@echo "check-scan-inputs: $(SCAN_HOPS_NETLIST), lockup latches"
	@$(PYTHON) scripts/check_scan_inputs.py --netlist $(SCAN_HOPS_NETLIST) --module langur_bev \
	  $(addprefix --liberty ,$(SCAN_HOPS_LIBERTY)) --scan-in 'scan_in[*]' --scan-enable scan_en \
	  --from-cells '$(SCAN_HOPS_CELLS)' --proven-pins 'u_stripe*/scan_in[*]' 2>&1 | tee $(CHECKS_DIR)/scan_hops.txt
	@tail -n 1 $(CHECKS_DIR)/scan_hops.txt | grep -qx PASS

# Self-tests
# Each check must fail on a bad input from tests/cases, and say why.
SELFTEST_DIR = $(CHECKS_DIR)/selftest

# Run a command that must fail with a given message: $(call must_fail,NAME,MESSAGE,COMMAND)
must_fail = \
	echo "selftest $(1): must fail with '$(2)'"; \
	if $(3) > $(SELFTEST_DIR)/$(1).log 2>&1; then \
	  echo "FAIL: $(1) passed a bad input"; exit 1; \
	elif grep -qF '$(2)' $(SELFTEST_DIR)/$(1).log; then \
	  echo "selftest $(1): failed as it must"; \
	else \
	  grep -v '^Warning' $(SELFTEST_DIR)/$(1).log | tail -10; echo "FAIL: $(1) failed, but not on its bad input"; exit 1; \
	fi

.PHONY: checks-selftest
checks-selftest:
	@mkdir -p $(SELFTEST_DIR)
	@$(call must_fail,flat_timing,FAIL: instance u_stripe4$(comma) a partition copy and SPEF path$(comma) is not in langur_bev, \
	  env $(call flat_settings,slow,func) sh -c 'set -a && . ./tests/cases/flat_timing_bad_path.env \
	    && exec $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl')
	@$(call must_fail,power_sram,FAIL: u_stripe0/u_state_window/u_bank0/u_ram is enabled for 100.0 cycles in a parking run, \
	  $(PYTHON) scripts/power_ratios.py window --saif tests/cases/power_ratios_parking/activity.saif \
	    --output $(SELFTEST_DIR)/parking.activity --from-ns 1000 --to-ns 1943 --period-ns 0.943 --scope $(POWER_SCOPE) \
	    --netlist tests/cases/power_ratios_parking/netlist.v --test parking --idle-levels "$(POWER_STOPPED_parking)")
	@$(call must_fail,power_activity,activity lines name no instance of the netlist, \
	  env POWER_TEST=parking POWER_SDC=constraints/langur_bev.func.sdc POWER_NO_SPEF=1 \
	    POWER_ACTIVITY=tests/cases/power_ratios_lost_pins.activity \
	    POWER_TOP_NETLIST=$(FLAT_TOP_NETLIST) POWER_STRIPE_NETLIST=$(FLAT_STRIPE_NETLIST) \
	  $(STA) -no_init -no_splash -exit scripts/power_ratios.tcl)
	@$(call must_fail,drop_total,has no ir section, \
	  $(PYTHON) scripts/drop_total.py --top tests/cases/drop_total_no_ir.json --partition tests/cases/drop_total_no_ir.json)
	@$(call must_fail,scan_inputs_d_pin,FAIL: scan_in[0] reaches D of scan flop data_flop (SDFHx1_ASAP7_75t_R) through scan_buffer, \
	  $(call scan_inputs_check,tests/cases/scan_inputs_d_pin.v,scan_d_pin))
	@$(call must_fail,scan_inputs_gated_enable,FAIL: SE of chain_flop is driven by pin Y of enable_gate (OR2x2_ASAP7_75t_R), \
	  $(call scan_inputs_check,tests/cases/scan_inputs_gated_enable.v,scan_gated_enable))
	@$(call must_fail,scan_inputs_latch_d_pin,FAIL: latch_state reaches D of scan flop data_flop (SDFHx1_ASAP7_75t_R), \
	  $(call scan_inputs_check,tests/cases/scan_inputs_latch_d_pin.v,scan_latch_d_pin,--from-cells 'scan_lockup_hop_*'))
	@$(call must_fail,scan_inputs_proven_pin,FAIL: latch_state reaches logic input A of stray_gate (NAND2xp5_ASAP7_75t_R), \
	  $(call scan_inputs_check,tests/cases/scan_inputs_proven_pin.v,scan_proven_pin,--from-cells 'scan_lockup*' --proven-pins 'u_stripe*/A'))
	@echo "checks-selftest: every check failed on its bad input"
