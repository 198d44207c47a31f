# Design targets

OPENROAD ?= openroad

# Newest stripe database, from the finished layout back to placement
STRIPE_TARGETS_ODB = $(firstword $(foreach stage,6_final 5_route 4_cts 3_place,$(wildcard $(STRIPE_RESULTS)/$(stage).odb)))

.PHONY: check-targets check-targets-selftest

# Measure the stripe against the targets that signoff does not judge
check-targets:
	@test -n "$(STRIPE_TARGETS_ODB)" || { echo "FAIL: no stripe database in $(STRIPE_RESULTS)"; exit 1; }
	TARGETS_ODB=$(STRIPE_TARGETS_ODB) TARGETS_LEVEL=langur_stripe \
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
