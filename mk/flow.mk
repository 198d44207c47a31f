# Physical flow

FLOW_HOME    ?= /opt/orfs/flow
FLOW_CORES   ?= 8
FLOW_VARIANT ?= base
FLOW_WORK    := $(abspath $(BUILD))/flow

# The platform overwrites DONT_USE_CELLS, so it is given on make's command
# line. DFFHQx4 is barred because it has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS for one level: $(call orfs,LEVEL) TARGET
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_WORK)/$(1) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Results of one level
flow_results = $(FLOW_WORK)/$(1)/results/asap7/$(1)/$(FLOW_VARIANT)

STRIPE_RESULTS := $(call flow_results,langur_stripe)
STRIPE_PLACED  := 3_3_place_gp.odb
STRIPE_SDC     := $(CURDIR)/constraints/langur_stripe.func.sdc $(CURDIR)/constraints/langur_stripe.shift.sdc

.PHONY: stripe-synth stripe-floorplan stripe-place

stripe-synth:
	$(call orfs,langur_stripe) synth

stripe-floorplan:
	$(call orfs,langur_stripe) floorplan

stripe-place:
	$(call orfs,langur_stripe) place

# Stripe views for the top, from the placed stripe until it is finished
# Each corner's Liberty is written in a session of its own, because with both
# corners loaded the fast view takes the slow clock to output delays.
# The views are written again only when their source stage is newer than
# them or another stage wrote them (views.stamp names it): new views date the
# top's floorplan, and the top's flow would run again from synthesis.
STRIPE_VIEW_SOURCE ?= 3_place
STRIPE_VIEW_STAMP   = $(STRIPE_RESULTS)/views.stamp
.PHONY: stripe-views
stripe-views:
	@if [ -f $(STRIPE_VIEW_STAMP) ] && [ "$$(cat $(STRIPE_VIEW_STAMP))" = "$(STRIPE_VIEW_SOURCE)" ] \
	    && [ $(STRIPE_VIEW_STAMP) -nt $(STRIPE_RESULTS)/$(STRIPE_VIEW_SOURCE).odb ]; then \
	  echo "Stripe views from $(STRIPE_VIEW_SOURCE) are up to date"; exit 0; \
	fi; \
	rm -f $(STRIPE_VIEW_STAMP); \
	for corner in slow fast typical; do \
	  VIEW_SOURCE=$(STRIPE_VIEW_SOURCE) $(call orfs,langur_stripe) CORNERS=$$corner run \
	    RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done; \
	echo $(STRIPE_VIEW_SOURCE) > $(STRIPE_VIEW_STAMP)

# Picture of the placed stripe
STRIPE_IMAGE ?= $(STRIPE_RESULTS)/3_place.png
.PHONY: stripe-image
stripe-image:
	IMAGE_STAGE=3_place $(call orfs,langur_stripe) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/write_def.tcl RUN_LOG_NAME_STEM=write_def
	klayout -zz -rd def_file=$(STRIPE_RESULTS)/3_place.def -rd png_file=$(STRIPE_IMAGE) \
	  -rd width=1200 -rd extra_lefs= -r flow/common/layout_image.py

# Top level
BEV_RESULTS := $(call flow_results,langur_bev)

# Pictures of both finished levels, as committed in runs/
.PHONY: layout-images
layout-images:
	klayout -zz -rd def_file=$(STRIPE_RESULTS)/6_final.def -rd png_file=runs/langur_stripe_route.png \
	  -rd width=1200 -rd extra_lefs= -rd routed=1 -r flow/common/layout_image.py
	klayout -zz -rd def_file=$(BEV_RESULTS)/6_final.def -rd png_file=runs/langur_bev_route.png \
	  -rd width=1200 -rd extra_lefs=$(HANDOFF_DIR)/langur_stripe/langur_stripe.lef \
	  -rd macro_defs=$(STRIPE_RESULTS)/6_final.def -rd routed=1 -r flow/common/layout_image.py
	klayout -zz -rd def_file=$(BEV_RESULTS)/6_final.def -rd png_file=runs/langur_bev_small.png \
	  -rd width=480 -rd extra_lefs=$(HANDOFF_DIR)/langur_stripe/langur_stripe.lef \
	  -rd macro_defs=$(STRIPE_RESULTS)/6_final.def -rd routed=1 -r flow/common/layout_image.py
.PHONY: bev-synth bev-floorplan bev-power-sources

bev-synth:
	$(call orfs,langur_bev) synth

bev-floorplan:
	$(call orfs,langur_bev) floorplan

# Check the top's constraints, macros and supplies on its floorplan
BEV_SDC := $(CURDIR)/constraints/langur_bev.func.sdc $(CURDIR)/constraints/langur_bev.shift.sdc
.PHONY: bev-check-place
bev-check-place:
	for sdc in $(BEV_SDC); do \
	  CHECK_ODB=2_floorplan.odb CHECK_SDC=$$sdc \
	  $(call orfs,langur_bev) run RUN_SCRIPT=$(CURDIR)/flow/common/check_place.tcl \
	    RUN_LOG_NAME_STEM=check_place_$$(basename $$sdc .sdc) || exit 1; \
	done

# Hold the top's floorplan to its design
.PHONY: bev-check-floorplan
bev-check-floorplan:
	CHECK_ODB=2_floorplan.odb $(call orfs,langur_bev) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Bump feed points for the top's [power] sources
bev-power-sources:
	POWER_SOURCES=$(CURDIR)/signoff/langur_bev.sources.toml \
	  $(call orfs,langur_bev) run RUN_SCRIPT=$(CURDIR)/flow/langur_bev/power_sources.tcl \
	  RUN_LOG_NAME_STEM=power_sources

# Continuous integration
.PHONY: ci-place check-floorplan check-floorplan-selftest

# Place the stripe, then check its constraints, macros and supplies in each mode
ci-place:
	$(call orfs,langur_stripe) $(STRIPE_RESULTS)/$(STRIPE_PLACED)
	for sdc in $(STRIPE_SDC); do \
	  CHECK_ODB=$(STRIPE_PLACED) CHECK_SDC=$$sdc \
	  $(call orfs,langur_stripe) run RUN_SCRIPT=$(CURDIR)/flow/common/check_place.tcl \
	    RUN_LOG_NAME_STEM=check_place_$$(basename $$sdc .sdc) || exit 1; \
	done

# Hold the placed stripe and its settings to the floorplan
check-floorplan:
	CHECK_ODB=$(STRIPE_PLACED) $(call orfs,langur_stripe) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# The floorplan check must fail on settings that break the rules, and on a
# placed partition in the old outline, and say why
check-floorplan-selftest:
	@mkdir -p $(SELFTEST_OUT)
	@echo "Checking the placed stripe with tests/cases/floorplan_bad_settings.mk, which must fail"
	@$(call fails_with,$(SELFTEST_OUT)/floorplan_selftest.log, \
	  env CHECK_ODB=$(STRIPE_PLACED) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(CURDIR)/tests/cases/floorplan_bad_settings.mk \
	    WORK_HOME=$(FLOW_WORK)/langur_stripe FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES) \
	    run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_selftest, \
	  'FAIL: MAX_ROUTING_LAYER is M7$(comma) not M6' 'FAIL: DIE_AREA {0 0 211.14 141.48} is not the die')
	@echo "Writing $(SELFTEST_OUT)/floorplan_old_outline.odb with tests/cases/floorplan_old_outline.tcl"
	@CASE_INPUT=$(STRIPE_RESULTS)/$(STRIPE_PLACED) CASE_OUTPUT=$(abspath $(SELFTEST_OUT))/floorplan_old_outline.odb \
	  $(OPENROAD) -no_splash -exit $(CURDIR)/tests/cases/floorplan_old_outline.tcl \
	  > $(SELFTEST_OUT)/floorplan_old_outline_write.log 2>&1 \
	  || { tail -20 $(SELFTEST_OUT)/floorplan_old_outline_write.log; echo "FAIL: the old outline was not written"; exit 1; }
	@echo "Checking the placed stripe in the old outline, 214.812 x 143.91 um, which must fail"
	@$(call fails_with,$(SELFTEST_OUT)/floorplan_old_outline.log, \
	  env CHECK_ODB=$(abspath $(SELFTEST_OUT))/floorplan_old_outline.odb $(call orfs,langur_stripe) \
	    run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_old_outline, \
	  'FAIL: die area 30913.6 um2' 'FAIL: placed utilization')
	@rm -f $(SELFTEST_OUT)/floorplan_old_outline.odb
	@echo "check_floorplan failed on each bad input, as it must"

# Clock tree of the stripe, and the top's placement on the stripe's views
.PHONY: stripe-cts bev-place
stripe-cts:
	$(call orfs,langur_stripe) cts

bev-place:
	$(call orfs,langur_bev) place

# Constraints and taps judged early on every level
.PHONY: ci-early-stripe ci-views ci-early-top
ci-early-stripe:
	signoff run signoff/langur_stripe.toml --early $(STRIPE_RESULTS)/$(STRIPE_PLACED) --out $(BUILD)/ci/early-stripe

# The top is not placed in CI: its netlist is synthesized on the placed stripe's views
ci-views:
	$(call orfs,langur_stripe) place
	$(MAKE) --no-print-directory stripe-views STRIPE_VIEW_SOURCE=3_place

ci-early-top: ci-views
	$(call orfs,langur_bev) synth STRIPE_VIEWS=$(STRIPE_RESULTS)
	signoff run signoff/langur_bev.toml --early $(BEV_RESULTS)/1_2_yosys.v -D stripe_views=$(STRIPE_RESULTS) \
	  --out $(BUILD)/ci/early-top

# Routing and the final layout of the stripe
.PHONY: stripe-grt stripe-route stripe-finish
stripe-grt:
	$(call orfs,langur_stripe) grt

stripe-route:
	$(call orfs,langur_stripe) route

stripe-finish:
	$(call orfs,langur_stripe) finish

# Top level through the clock tree, routing and the final layout
.PHONY: bev-cts bev-grt bev-route bev-finish
bev-cts:
	$(call orfs,langur_bev) cts

bev-grt:
	$(call orfs,langur_bev) grt

bev-route:
	$(call orfs,langur_bev) route

bev-finish:
	$(call orfs,langur_bev) finish

# Each level to GDS
# The top reads the partition's hand-off views, which make signoff writes
# between the two levels from the partition's sign-off extraction.
.PHONY: layout-stripe layout-bev
layout-stripe:
	$(MAKE) --no-print-directory stripe-route
	$(MAKE) --no-print-directory stripe-eco
	$(MAKE) --no-print-directory stripe-finish

layout-bev:
	$(MAKE) --no-print-directory bev-floorplan
	$(MAKE) --no-print-directory bev-power-sources
	$(MAKE) --no-print-directory bev-route
	$(MAKE) --no-print-directory bev-eco
	$(MAKE) --no-print-directory bev-leaf
	$(MAKE) --no-print-directory bev-finish

# Engineering change on a routed level: cells on the paths of hold and setup
# misses take other threshold voltages. The change starts from
# the routed database of the stage before, 5_3_fillcell.odb, so that it can
# run again, and its result replaces 5_route.odb.
# $(call eco_steps,LEVEL,RESULTS)
define eco_steps
	cp $(2)/5_3_fillcell.odb $(2)/5_route.odb
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply
	cp $(2)/5_4_eco.odb $(2)/5_route.odb
endef

.PHONY: stripe-eco bev-eco
stripe-eco: $(STRIPE_RESULTS)/5_4_eco.odb
bev-eco: $(BEV_RESULTS)/5_4_eco.odb

# The change's settings are in the levels' flow settings
ECO_INPUTS = $(CURDIR)/flow/common/eco.tcl $(CURDIR)/flow/common/eco_apply.tcl $(CURDIR)/flow/common/flat_names.tcl \
             $(CURDIR)/flow/common/tree_nets.tcl $(CURDIR)/flow/common/asap7.mk

$(STRIPE_RESULTS)/5_4_eco.odb: $(STRIPE_RESULTS)/5_3_fillcell.odb $(ECO_INPUTS) $(CURDIR)/flow/langur_stripe/config.mk
	$(call eco_steps,langur_stripe,$(STRIPE_RESULTS))

$(BEV_RESULTS)/5_4_eco.odb: $(BEV_RESULTS)/5_3_fillcell.odb $(ECO_INPUTS) $(CURDIR)/flow/langur_bev/config.mk
	$(call eco_steps,langur_bev,$(BEV_RESULTS))

# Clock leaves that the router left over the clock slew limit are split on
# the routed top, after the change (flow/common/leaf_split.tcl); the result
# replaces 5_route.odb.
.PHONY: bev-leaf
bev-leaf: $(BEV_RESULTS)/5_5_leaf_split.odb

# The detailed router can stop with DRT-1231 on a pin of a routed net that it
# takes up beside a violation. The pin is then listed, its net is routed
# again with the changed nets, and the stage starts over, at most
# LEAF_ROUTE_ATTEMPTS times. The list starts from
# flow/langur_bev/leaf_split_release.txt, the pins on which earlier runs of
# the stage stopped (runs bev-leaf-2 and bev-leaf-3, one each at 12 threads).
BEV_LOGS            = $(FLOW_WORK)/langur_bev/logs/asap7/langur_bev/$(FLOW_VARIANT)
LEAF_ROUTE_ATTEMPTS = 5
export LANGUR_LEAF_ROUTE_RELEASE = $(BEV_RESULTS)/5_5_leaf_split_release.txt

$(BEV_RESULTS)/5_5_leaf_split.odb: $(BEV_RESULTS)/5_4_eco.odb $(CURDIR)/flow/common/leaf_split.tcl \
                                   $(CURDIR)/flow/common/tree_nets.tcl $(CURDIR)/flow/common/asap7.mk \
                                   $(CURDIR)/flow/langur_bev/config.mk $(CURDIR)/flow/langur_bev/leaf_split_release.txt
	cp $(BEV_RESULTS)/5_4_eco.odb $(BEV_RESULTS)/5_route.odb
	cp $(CURDIR)/flow/langur_bev/leaf_split_release.txt $(LANGUR_LEAF_ROUTE_RELEASE)
	@attempt=1; \
	while ! $(call orfs,langur_bev) run RUN_SCRIPT=$(CURDIR)/flow/common/leaf_split.tcl RUN_LOG_NAME_STEM=5_5_leaf_split; do \
	  pin=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(BEV_LOGS)/5_5_leaf_split.log | tail -1); \
	  if [ -z "$$pin" ]; then echo "bev-leaf: the stage failed, see $(BEV_LOGS)/5_5_leaf_split.log"; exit 1; fi; \
	  if [ $$attempt -ge $(LEAF_ROUTE_ATTEMPTS) ]; then echo "bev-leaf: DRT-1231 on $$pin after $$attempt attempts"; exit 1; fi; \
	  echo "bev-leaf: attempt $$attempt stopped with DRT-1231 on $$pin; its net is routed again"; \
	  cp $(BEV_LOGS)/5_5_leaf_split.log $(BEV_LOGS)/5_5_leaf_split_attempt$$attempt.log; \
	  echo "$$pin" >> $(LANGUR_LEAF_ROUTE_RELEASE); \
	  attempt=$$((attempt + 1)); \
	done
	cp $(BEV_RESULTS)/5_5_leaf_split.odb $(BEV_RESULTS)/5_route.odb
