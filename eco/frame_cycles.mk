# Release 1.1: the FRAME_CYCLES change as an ECO on the released top

ECO_NAME     = frame_cycles
ECO_PATCH    = eco/$(ECO_NAME).patch
ECO_VARIANT ?= $(ECO_NAME)
ECO_DIR     = $(abspath $(BUILD))/eco
ECO_SOURCE ?= $(ECO_DIR)/src
ECO_STAMP   = $(ECO_DIR)/src.sha256

# The patched copy holds what synthesis and the bench read
ECO_COPIED  = rtl tb model constraints flow designs tests

.PHONY: eco-source eco-synth

# Copy the frozen sources and apply the patch
# The copy is made again only when the patch or a copied file changes in
# content, so a new checkout with the same files keeps the build.
eco-source:
	@mkdir -p $(ECO_DIR)
	@digest=$$(cat $(ECO_PATCH) $$(find $(ECO_COPIED) -type f | sort) | sha256sum | cut -d ' ' -f 1); \
	if [ -f $(ECO_STAMP) ] && [ "$$(cat $(ECO_STAMP))" = "$$digest" ] && [ -d $(ECO_DIR)/src ]; then \
	  echo "eco-source: $(ECO_DIR)/src is up to date"; exit 0; \
	fi; \
	rm -rf $(ECO_DIR)/src $(ECO_STAMP); \
	mkdir -p $(ECO_DIR)/src; \
	cp -r $(ECO_COPIED) $(ECO_DIR)/src/; \
	echo "eco-source: applying $(ECO_PATCH)"; \
	patch -d $(ECO_DIR)/src -p1 --no-backup-if-mismatch < $(ECO_PATCH) || exit 1; \
	echo $$digest > $(ECO_STAMP)

# Synthesis of the patched RTL, with the top's own settings
ECO_SYNTH_WORK    = $(ECO_DIR)/synth
ECO_SYNTH_RESULTS = $(ECO_SYNTH_WORK)/results/asap7/langur_bev/$(ECO_VARIANT)
eco-synth: eco-source
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(ECO_SOURCE)/flow/langur_bev/config.mk \
	  WORK_HOME=$(ECO_SYNTH_WORK) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(FLOW_CORES) \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" STRIPE_VIEWS=$(HANDOFF_PATH)/langur_stripe synth

# The change's settings
export LANGUR_ECO_SYNTH_ODB      = $(ECO_SYNTH_RESULTS)/1_synth.odb
export LANGUR_ECO_UNIT           = u_frame_timer
export LANGUR_ECO_SYNCHRONIZERS  = /u_done_sync/
export LANGUR_ECO_READ_BITS      = 26
export LANGUR_ECO_READ_ADDRESS   = 5
export LANGUR_ECO_READ_PREFIX    = u_register_port/frame_cycles_read
export LANGUR_ECO_TEST_GATE      = u_register_port/u_read_gate/u_icg
export LANGUR_ECO_INPUT_BUFFER   = BUFx4_ASAP7_75t_L
export LANGUR_ECO_LOCKUP         = DLLx1_ASAP7_75t_L
export LANGUR_ECO_GATE_CELL      = ICGx4_ASAP7_75t_R

# The ECO runs as a flow variant of the top, on the released database, at a
# thread count of its own, since the detailed router's result depends on it
ECO_RESULTS = $(FLOW_WORK)/langur_bev/results/asap7/langur_bev/$(ECO_VARIANT)
ECO_CORES ?= 12
eco_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/langur_bev/config.mk \
	WORK_HOME=$(FLOW_WORK)/langur_bev FLOW_VARIANT=$(ECO_VARIANT) \
	NUM_CORES=$(ECO_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Start from a copy of the released layout
.PHONY: eco-start eco-insert
eco-start:
	mkdir -p $(ECO_RESULTS)
	cp $(BEV_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(BEV_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc

# Add, place and stitch the new cells
eco-insert: eco-synth
	$(eco_orfs) run RUN_SCRIPT=$(CURDIR)/eco/frame_cycles_insert.tcl RUN_LOG_NAME_STEM=6_1_eco_insert
export LANGUR_ECO_FUNC_SDC       = $(CURDIR)/constraints/langur_bev.func.sdc
export LANGUR_ECO_HOLD_MARGIN_PS = 8
export LANGUR_ECO_SETUP_REPAIR_MARGIN_PS = 120

# Repair the new nets, then route the changed nets and fill the rows again
export LANGUR_ECO_ROUTE_MARGIN_UM = 20
# Passes from the 18th (index 17) take up every net of the die again
export LANGUR_ECO_ROUTE_PASSES    = 16
.PHONY: eco-repair eco-route
eco-repair:
	cp eco/frame_cycles_route_release.txt $(ECO_ROUTE_RELEASE)
	$(eco_orfs) run RUN_SCRIPT=$(CURDIR)/eco/frame_cycles_repair.tcl RUN_LOG_NAME_STEM=6_2_eco_repair

# The detailed router can stop with DRT-1231 on a pin of a routed net that it
# took up beside a violation, when every access point of the pin lies outside
# the tile that the pin reaches into (run bev-eco-6). The pin is then listed,
# its net is routed again with the changed nets, and routing starts over, at
# most ECO_ROUTE_ATTEMPTS times. eco-repair starts the list from
# eco/frame_cycles_route_release.txt, the pins on which run bev-eco-6's first
# two attempts stopped at 12 threads, which saves two attempts of about 20
# minutes each.
ECO_LOGS           = $(FLOW_WORK)/langur_bev/logs/asap7/langur_bev/$(ECO_VARIANT)
ECO_ROUTE_ATTEMPTS = 5
export LANGUR_ECO_ROUTE_RELEASE = $(ECO_RESULTS)/6_2_eco_route_release.txt
ECO_ROUTE_RELEASE = $(LANGUR_ECO_ROUTE_RELEASE)
eco-route:
	@attempt=1; \
	while ! $(eco_orfs) run RUN_SCRIPT=$(CURDIR)/eco/frame_cycles_route.tcl RUN_LOG_NAME_STEM=6_2_eco_route; do \
	  pin=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO_LOGS)/6_2_eco_route.log | tail -1); \
	  if [ -z "$$pin" ]; then echo "eco-route: routing failed, see $(ECO_LOGS)/6_2_eco_route.log"; exit 1; fi; \
	  if [ $$attempt -ge $(ECO_ROUTE_ATTEMPTS) ]; then echo "eco-route: DRT-1231 on $$pin after $$attempt attempts"; exit 1; fi; \
	  echo "eco-route: attempt $$attempt stopped with DRT-1231 on $$pin; its net is routed again"; \
	  cp $(ECO_LOGS)/6_2_eco_route.log $(ECO_LOGS)/6_2_eco_route_attempt$$attempt.log; \
	  echo "$$pin" >> $(ECO_ROUTE_RELEASE); \
	  attempt=$$((attempt + 1)); \
	done
	cp $(ECO_RESULTS)/6_0_start.sdc $(ECO_RESULTS)/6_1_fill.sdc

# Final report, netlist, parasitics and GDS of the changed top
.PHONY: eco-finish
eco-finish:
	cp $(ECO_RESULTS)/6_0_start.sdc $(ECO_RESULTS)/6_final.sdc
	$(eco_orfs) do-6_report do-gds

# Timing of the changed top in each sign-off mode, a session each
ECO_MODES = func shift
.PHONY: eco-timing
eco-timing:
	for mode in $(ECO_MODES); do \
	  LANGUR_ECO_MODE=$$mode LANGUR_ECO_MODE_SDC=$(CURDIR)/constraints/langur_bev.$$mode.sdc \
	  LANGUR_ECO_TIMING_ODB=$(LANGUR_ECO_TIMING_ODB) LANGUR_ECO_CELLS=$(ECO_RESULTS)/6_2_eco_cells.tsv \
	  $(eco_orfs) run RUN_SCRIPT=$(CURDIR)/eco/frame_cycles_timing.tcl RUN_LOG_NAME_STEM=6_3_eco_timing_$$mode || exit 1; \
	done
	cat $(FLOW_WORK)/langur_bev/reports/asap7/langur_bev/$(ECO_VARIANT)/6_3_eco_timing_*.rpt
LANGUR_ECO_TIMING_ODB ?= 6_final.odb

# The whole change, from the released top
.PHONY: eco
eco:
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-start
	$(MAKE) --no-print-directory eco-insert
	$(MAKE) --no-print-directory eco-repair
	$(MAKE) --no-print-directory eco-route
	$(MAKE) --no-print-directory eco-fix
	$(MAKE) --no-print-directory eco-finish
	$(MAKE) --no-print-directory eco-timing

# Fix the timing on the routed layout in each mode in turn by threshold
# voltage swaps of cells in place, old or new: one session chooses them, and
# another, which makes no timing query, applies them (eco/frame_cycles_fix.tcl).
# Each round takes one step a cell, so rounds repeat while swaps are found,
# at most ECO_FIX_ROUNDS times: one round left -2.9 ps of -6.1 (run bev-eco-6).
export LANGUR_ECO_SETUP_MARGIN_PS = 3
ECO_FIX_ROUNDS = 4
.PHONY: eco-fix
eco-fix:
	@for round in $$(seq $(ECO_FIX_ROUNDS)); do \
	  swapped=0; \
	  for mode in $(ECO_MODES); do \
	    LANGUR_ECO_MODE=$$mode LANGUR_ECO_MODE_SDC=$(CURDIR)/constraints/langur_bev.$$mode.sdc \
	      $(eco_orfs) run RUN_SCRIPT=$(CURDIR)/eco/frame_cycles_fix.tcl RUN_LOG_NAME_STEM=6_4_eco_fix_$${mode}_$$round || exit 1; \
	    count=$$(wc -l < $(ECO_RESULTS)/6_4_eco_swaps_$$mode.tsv); \
	    echo "eco-fix: round $$round, $$mode: $$count swaps"; \
	    if [ $$count -gt 0 ]; then \
	      swapped=1; \
	      LANGUR_ECO_MODE=$$mode \
	        $(eco_orfs) run RUN_SCRIPT=$(CURDIR)/eco/frame_cycles_fix_apply.tcl RUN_LOG_NAME_STEM=6_4_eco_fix_apply_$${mode}_$$round || exit 1; \
	    fi; \
	  done; \
	  if [ $$swapped -eq 0 ]; then break; fi; \
	done

# Sign-off of the changed top
.PHONY: signoff-eco
signoff-eco:
	signoff run signoff/langur_bev_eco.toml

# Picture of the spine with the new cells in red, as committed in runs/
ECO_IMAGE_WINDOW ?= 280,176,443,206
.PHONY: eco-image
eco-image:
	klayout -zz -rd def_file=$(ECO_RESULTS)/6_final.def -rd cells_file=$(ECO_RESULTS)/6_2_eco_cells.tsv \
	  -rd extra_lefs=$(HANDOFF_DIR)/langur_stripe/langur_stripe.lef -rd window=$(ECO_IMAGE_WINDOW) \
	  -rd width=1600 -rd png_file=runs/frame_cycles_cells.png -r eco/frame_cycles_image.py
