# Sign-off of both levels

.PHONY: signoff signoff-stripe signoff-bev own-checks

# Build the partition to GDS and sign it off, write its hand-off views, build
# the top on them and sign it off, then run the project's own checks four at
# a time (the power ratios take about 50 minutes, and the static drop waits
# for them).
# Every step runs even when an earlier one fails, and the target fails at
# the end if any did.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory layout-stripe || status=1; \
	$(MAKE) --no-print-directory signoff-stripe || status=1; \
	$(MAKE) --no-print-directory handoff-stripe || status=1; \
	$(MAKE) --no-print-directory layout-bev || status=1; \
	$(MAKE) --no-print-directory signoff-bev || status=1; \
	$(MAKE) --no-print-directory -k -j4 own-checks FLOW_CORES=2 || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: some steps failed"; fi; \
	exit $$status

signoff-stripe:
	signoff run signoff/langur_stripe.toml

signoff-bev:
	signoff run signoff/langur_bev.toml

# Final netlists for the gate-level simulations
OWN_GSIM = GSIM_TOP_ODB=$(TOP_RESULTS)/6_final.odb GSIM_STRIPE_ODB=$(STRIPE_RESULTS)/6_final.odb

OWN_CHECKS = own-targets own-grid-vias own-sram-clocks own-scan-inputs own-gatesim own-flat-timing \
             own-power-ratios own-sram-enables own-ir-static own-drop-total
.PHONY: $(OWN_CHECKS)
own-checks: $(OWN_CHECKS)

# The gate-level cell models serve the gate simulations and the power runs:
# they are written once, ahead of both
.PHONY: own-cells
own-cells:
	$(MAKE) --no-print-directory gatesim-cells

own-gatesim own-power-ratios own-sram-enables: own-cells

own-targets:
	$(MAKE) --no-print-directory check-targets

own-grid-vias:
	$(MAKE) --no-print-directory check-grid-vias

own-sram-clocks:
	$(MAKE) --no-print-directory check-sram-clocks

own-scan-inputs:
	$(MAKE) --no-print-directory check-scan-inputs

own-gatesim:
	$(MAKE) --no-print-directory gatesim $(OWN_GSIM)

own-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_SOURCE=signoff

own-power-ratios:
	$(MAKE) --no-print-directory power-ratios

own-sram-enables:
	$(MAKE) --no-print-directory sram-enables

own-ir-static: own-power-ratios
	$(MAKE) --no-print-directory ir-static

own-drop-total:
	$(MAKE) --no-print-directory drop-total
