# Design targets

OPENROAD ?= openroad

# Newest database of each level, from the finished layout back to placement
STRIPE_TARGETS_ODB = $(firstword $(foreach stage,6_final 5_route 4_cts 3_place,$(wildcard $(STRIPE_RESULTS)/$(stage).odb)))
BEV_TARGETS_ODB    = $(firstword $(foreach stage,6_final 5_route 4_cts 3_place,$(wildcard $(BEV_RESULTS)/$(stage).odb)))

.PHONY: check-targets check-targets-selftest

# Measure both levels against the targets that signoff does not judge
check-targets:
	@test -n "$(STRIPE_TARGETS_ODB)" || { echo "FAIL: no stripe database in $(STRIPE_RESULTS)"; exit 1; }
	@test -n "$(BEV_TARGETS_ODB)" || { echo "FAIL: no top database in $(BEV_RESULTS)"; exit 1; }
	TARGETS_ODB=$(STRIPE_TARGETS_ODB) TARGETS_LEVEL=langur_stripe \
	  $(OPENROAD) -no_splash -exit $(CURDIR)/scripts/check_targets.tcl
	TARGETS_ODB=$(BEV_TARGETS_ODB) TARGETS_LEVEL=langur_bev \
	  $(OPENROAD) -no_splash -exit $(CURDIR)/scripts/check_targets.tcl

# The target check must fail on a limit that no database can meet, and say why
check-targets-selftest:
	@test -n "$(STRIPE_TARGETS_ODB)" || { echo "FAIL: no stripe database in $(STRIPE_RESULTS)"; exit 1; }
	@echo "Checking $(STRIPE_TARGETS_ODB) with an SLVT limit of -1%, which must fail"
	@mkdir -p $(BUILD)/ci
	@if TARGETS_ODB=$(STRIPE_TARGETS_ODB) TARGETS_LEVEL=langur_stripe TARGETS_SLVT_LIMIT_PCT=-1 \
	    $(OPENROAD) -no_splash -exit $(CURDIR)/scripts/check_targets.tcl \
	    > $(BUILD)/ci/targets_selftest.log 2>&1; then \
	  echo "check_targets passed an SLVT limit of -1%"; exit 1; \
	elif grep -q "^FAIL: slvt_share_pct" $(BUILD)/ci/targets_selftest.log; then \
	  echo "check_targets failed on its SLVT share, as it must"; \
	else \
	  tail -20 $(BUILD)/ci/targets_selftest.log; \
	  echo "check_targets failed, but not on its SLVT share"; exit 1; \
	fi

# SRAM clocks ahead of their input registers at the fast corner
SRAM_CHECK_STAGE  ?= 6_final
SRAM_CHECK_LEVELS ?= langur_stripe langur_bev
.PHONY: check-sram-clocks check-sram-clocks-selftest
# Every level is checked, and the target fails at the end if any level did.
check-sram-clocks:
	status=0; for level in $(SRAM_CHECK_LEVELS); do \
	  CHECK_ODB=$(SRAM_CHECK_STAGE).odb CHECK_SDC=$(CURDIR)/constraints/$$level.func.sdc \
	  $(call orfs,$$level) CORNERS=fast run RUN_SCRIPT=$(CURDIR)/scripts/check_sram_clocks.tcl \
	    RUN_LOG_NAME_STEM=check_sram_clocks || status=1; \
	done; exit $$status

# The SRAM clock check must fail on a lead that no layout gives
check-sram-clocks-selftest:
	@echo "Checking the stripe's SRAM clocks against a lead of 10 ns, which must fail"
	@mkdir -p $(BUILD)/ci
	@if CHECK_ODB=$(SRAM_CHECK_STAGE).odb CHECK_SDC=$(CURDIR)/constraints/langur_stripe.func.sdc SRAM_LEAD_LIMIT_PS=10000 \
	    $(call orfs,langur_stripe) CORNERS=fast run RUN_SCRIPT=$(CURDIR)/scripts/check_sram_clocks.tcl \
	    RUN_LOG_NAME_STEM=check_sram_clocks_selftest > $(BUILD)/ci/sram_clocks_selftest.log 2>&1; then \
	  echo "check_sram_clocks passed a lead of 10 ns"; exit 1; \
	elif grep -q "^FAIL: sram_clock_lead" $(BUILD)/ci/sram_clocks_selftest.log; then \
	  echo "check_sram_clocks failed on the lead, as it must"; \
	else \
	  tail -20 $(BUILD)/ci/sram_clocks_selftest.log; \
	  echo "check_sram_clocks failed, but not on the lead"; exit 1; \
	fi
