# Hand-off views of both levels

HANDOFF_DIR   ?= $(BUILD)/handoff
HANDOFF_PATH   = $(abspath $(HANDOFF_DIR))
HANDOFF_CORES ?= 2
HANDOFF_MODES  = func shift
KIT_LAYER_MAP  = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
KIT_TECH_LEF   = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Timing corners, each with the sign-off extraction that it reads
HANDOFF_CORNERS = slow:SS typical:TT fast:FF
corner_name     = $(firstword $(subst :, ,$(1)))
corner_rc       = $(lastword $(subst :, ,$(1)))

.PHONY: handoff handoff-stripe handoff-bev handoff-level handoff-views

# Both levels, the partition first, because the top's views read its views
handoff:
	$(MAKE) --no-print-directory handoff-stripe
	$(MAKE) --no-print-directory handoff-bev
	cat $(HANDOFF_DIR)/langur_stripe/manifest.tsv > $(HANDOFF_DIR)/manifest.tsv
	tail -n +2 $(HANDOFF_DIR)/langur_bev/manifest.tsv >> $(HANDOFF_DIR)/manifest.tsv
	$(MAKE) --no-print-directory handoff-check

handoff-stripe:
	$(MAKE) --no-print-directory handoff-level HANDOFF_LEVEL=langur_stripe HANDOFF_LAYOUT=$(STRIPE_RESULTS)

handoff-bev:
	$(MAKE) --no-print-directory handoff-level HANDOFF_LEVEL=langur_bev HANDOFF_LAYOUT=$(TOP_RESULTS)

# Folder that takes the views, and its sessions
HANDOFF_OUTPUT ?= $(HANDOFF_DIR)
HANDOFF_WORK    = $(abspath $(HANDOFF_OUTPUT))/work

# Sign-off run that extracted each level's parasitics
HANDOFF_SIGNOFF_langur_stripe = $(BUILD)/signoff/langur_stripe
HANDOFF_SIGNOFF_langur_bev    = $(TOP_SIGNOFF)

# Copy one file into the level's folder and list it in the manifest
# $(call handoff_copy,SOURCE,NAME)
define handoff_copy
	cp $(1) $(HANDOFF_OUTPUT)/$(HANDOFF_LEVEL)/$(2)
	printf '%s\t%s\t%s\t%s\n' $$(stat -c %s $(HANDOFF_OUTPUT)/$(HANDOFF_LEVEL)/$(2)) \
	  $$(sha256sum $(HANDOFF_OUTPUT)/$(HANDOFF_LEVEL)/$(2) | cut -d ' ' -f 1) \
	  $(HANDOFF_LEVEL)/$(2) $(1) >> $(HANDOFF_OUTPUT)/$(HANDOFF_LEVEL)/manifest.tsv

endef

# Gather one level's views under $(HANDOFF_OUTPUT)/<level>
# GDS and netlist come from the finished layout, the parasitics from the
# level's sign-off extraction, and the timing views and abstract from
# sessions of their own.
HANDOFF_SESSIONS = $(HANDOFF_WORK)/$(HANDOFF_LEVEL)
session_results  = $(HANDOFF_SESSIONS)/$(1)/results/asap7/$(HANDOFF_LEVEL)/base
handoff-level:
	rm -rf $(HANDOFF_OUTPUT)/$(HANDOFF_LEVEL)
	mkdir -p $(HANDOFF_OUTPUT)/$(HANDOFF_LEVEL)
	for pair in $(HANDOFF_CORNERS); do \
	  $(MAKE) --no-print-directory handoff-views HANDOFF_LEVEL=$(HANDOFF_LEVEL) HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) \
	    VIEW_CORNER=$${pair%%:*} VIEW_EXTRACTION=$${pair##*:} || exit 1; \
	done

# Take the abstract of the first session, once all sessions wrote the same
	for pair in $(HANDOFF_CORNERS); do \
	  cmp $(call session_results,slow)/$(HANDOFF_LEVEL).lef \
	    $(HANDOFF_SESSIONS)/$${pair%%:*}/results/asap7/$(HANDOFF_LEVEL)/base/$(HANDOFF_LEVEL).lef || exit 1; \
	done

	printf 'bytes\tsha256\tfile\tsource\n' > $(HANDOFF_OUTPUT)/$(HANDOFF_LEVEL)/manifest.tsv
	$(call handoff_copy,$(HANDOFF_LAYOUT)/6_final.gds,$(HANDOFF_LEVEL).gds)
	$(call handoff_copy,$(call session_results,slow)/$(HANDOFF_LEVEL).lef,$(HANDOFF_LEVEL).lef)
	$(foreach pair,$(HANDOFF_CORNERS),$(call handoff_copy,$(call session_results,$(call corner_name,$(pair)))/$(HANDOFF_LEVEL)_$(call corner_name,$(pair)).lib,$(HANDOFF_LEVEL)_$(call corner_name,$(pair)).lib))
	$(call handoff_copy,$(HANDOFF_LAYOUT)/6_final.v,$(HANDOFF_LEVEL).v)
	$(foreach pair,$(HANDOFF_CORNERS),$(call handoff_copy,$(HANDOFF_SIGNOFF_$(HANDOFF_LEVEL))/parasitics/$(call corner_rc,$(pair)).spef,$(HANDOFF_LEVEL)_$(call corner_name,$(pair)).spef))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_copy,constraints/$(HANDOFF_LEVEL).$(mode).sdc,$(HANDOFF_LEVEL).$(mode).sdc))
	@echo "handoff: $$(($$(wc -l < $(HANDOFF_OUTPUT)/$(HANDOFF_LEVEL)/manifest.tsv) - 1)) views of $(HANDOFF_LEVEL) in $(HANDOFF_OUTPUT)/$(HANDOFF_LEVEL)"

# Timing view and abstract of one level at one corner
# The session reads the finished layout, the sign-off extraction of its
# corner and the layout's constraints without their port drivers:
# write_timing_model counts the clock port's driving cell into every arc,
# and the set_drive 0 of write_views.tcl leaves a driving cell in place.
# Only the corner's own Liberty is loaded. The top reads the partition's
# hand-off views, at the typical corner too, where its flow settings name
# the partition's slow view.
handoff_settings_langur_bev = STRIPE_VIEWS=$(HANDOFF_PATH)/langur_stripe \
  'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS) $$(STRIPE_VIEWS)/langur_stripe_typical.lib'
handoff_reads_langur_bev = $(HANDOFF_PATH)/langur_stripe/langur_stripe_$(VIEW_CORNER).lib

VIEW_STAGE   = $(HANDOFF_SESSIONS)/$(VIEW_CORNER)
VIEW_RESULTS = $(call session_results,$(VIEW_CORNER))
VIEW_LOG     = $(VIEW_STAGE)/logs/asap7/$(HANDOFF_LEVEL)/base/views_$(VIEW_CORNER).log
handoff-views:
	@echo "handoff: $(HANDOFF_LEVEL) at $(VIEW_CORNER) with the $(VIEW_EXTRACTION) extraction"
	rm -rf $(VIEW_STAGE)
	mkdir -p $(VIEW_RESULTS)
	ln -s $(abspath $(HANDOFF_LAYOUT))/6_final.odb $(VIEW_RESULTS)/6_final.odb
	ln -s $(abspath $(HANDOFF_SIGNOFF_$(HANDOFF_LEVEL)))/parasitics/$(VIEW_EXTRACTION).spef $(VIEW_RESULTS)/6_final.spef
	test -s $(VIEW_RESULTS)/6_final.odb
	test -s $(VIEW_RESULTS)/6_final.spef

# Drop the port drivers
	grep -v '^set_driving_cell ' $(HANDOFF_LAYOUT)/6_final.sdc > $(VIEW_RESULTS)/6_final.sdc
	@if grep -q 'driving_cell' $(VIEW_RESULTS)/6_final.sdc; then \
	  echo "handoff: FAIL: a driving cell is left in $(VIEW_RESULTS)/6_final.sdc"; exit 1; \
	fi
	@echo "handoff: $$(grep -c '^set_driving_cell ' $(HANDOFF_LAYOUT)/6_final.sdc) set_driving_cell lines dropped"

# Write the views
	VIEW_SOURCE=6_final $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(HANDOFF_LEVEL)/config.mk WORK_HOME=$(VIEW_STAGE) \
	  FLOW_VARIANT=base NUM_CORES=$(HANDOFF_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  CORNERS=$(VIEW_CORNER) $(handoff_settings_$(HANDOFF_LEVEL)) \
	  run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$(VIEW_CORNER) > /dev/null

# Check the session: no error, only this corner's Liberty, the views written
	@status=0; \
	if grep -i -E '^(\[)?error' $(VIEW_LOG); then status=1; fi; \
	if ! grep -q '^read_liberty -corner $(VIEW_CORNER) ' $(VIEW_LOG); then \
	  echo "handoff: FAIL: no Liberty read at $(VIEW_CORNER)"; status=1; fi; \
	if grep '^read_liberty' $(VIEW_LOG) | grep -v '^read_liberty -corner $(VIEW_CORNER) '; then \
	  echo "handoff: FAIL: the session read the Liberty above at another corner"; status=1; fi; \
	for view in $(handoff_reads_$(HANDOFF_LEVEL)); do \
	  grep -q "^read_liberty -corner $(VIEW_CORNER) $$view$$" $(VIEW_LOG) || \
	    { echo "handoff: FAIL: the session did not read $$view"; status=1; }; \
	done; \
	for view in $(HANDOFF_LEVEL)_$(VIEW_CORNER).lib $(HANDOFF_LEVEL).lef; do \
	  test -s $(VIEW_RESULTS)/$$view || { echo "handoff: FAIL: no $$view written"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then tail -20 $(VIEW_LOG); echo "handoff: see $(VIEW_LOG)"; fi; \
	exit $$status
	@echo "handoff: $(HANDOFF_LEVEL)_$(VIEW_CORNER).lib and $(HANDOFF_LEVEL).lef written, $$(grep -c '^read_liberty' $(VIEW_LOG)) Liberty files read, all at $(VIEW_CORNER)"

# Checks of the hand-off
# The abstracts against the layouts, the partition inside the top's layout,
# the sign-off runs that extracted the parasitics, the manifest and the
# partition views that the top reads.
HANDOFF_CHECK    = $(PYTHON) scripts/check_handoff.py
HANDOFF_KIT      = --layer-map $(KIT_LAYER_MAP) --tech-lef $(KIT_TECH_LEF)
HANDOFF_EXPECTED = '{0}\.gds' '{0}\.lef' '{0}_(slow|typical|fast)\.lib' '{0}\.v' '{0}_(slow|typical|fast)\.spef' \
                   $(foreach mode,$(HANDOFF_MODES),'{0}\.$(mode)\.sdc')
handoff_expected = $(subst {0},$(1)/$(1),$(HANDOFF_EXPECTED))
TOP_FLOW_VIEWS   = $(HANDOFF_WORK)/top_flow_views.txt

# Levels in the folder, and the top's sign-off configuration
HANDOFF_LEVELS ?= langur_stripe langur_bev
TOP_CONFIG     ?= signoff/langur_bev.toml

# List the partition views in the top's flow settings
define top_flow_views
	@mkdir -p $(HANDOFF_WORK)
	$(MAKE) --no-print-directory -s -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/langur_bev/config.mk \
	  WORK_HOME=$(HANDOFF_WORK)/settings FLOW_VARIANT=$(FLOW_VARIANT) \
	  print-ADDITIONAL_LEFS print-SLOW_LIB_FILES print-FAST_LIB_FILES print-ADDITIONAL_GDS > $(TOP_FLOW_VIEWS)
endef

.PHONY: handoff-check handoff-check-selftest
handoff-check:
	$(top_flow_views)
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	  $(HANDOFF_CHECK) lef-gds --lef $(HANDOFF_OUTPUT)/$$level/$$level.lef --gds $(HANDOFF_OUTPUT)/$$level/$$level.gds \
	    $(HANDOFF_KIT) || status=1; \
	done; \
	$(HANDOFF_CHECK) sessions --log $(foreach level,$(HANDOFF_LEVELS),$(foreach pair,$(HANDOFF_CORNERS),\
	  $(HANDOFF_WORK)/$(level)/$(call corner_name,$(pair))/logs/asap7/$(level)/base/views_$(call corner_name,$(pair)).log)) \
	  || status=1; \
	$(HANDOFF_CHECK) merged --gds $(HANDOFF_OUTPUT)/langur_bev/langur_bev.gds --cell langur_stripe \
	  --part $(HANDOFF_DIR)/langur_stripe/langur_stripe.gds || status=1; \
	$(HANDOFF_CHECK) signoff-run --config signoff/langur_stripe.toml --report $(BUILD)/signoff/langur_stripe/report.json \
	  --gds $(HANDOFF_DIR)/langur_stripe/langur_stripe.gds --odb $(STRIPE_RESULTS)/6_final.odb || status=1; \
	$(HANDOFF_CHECK) signoff-run --config $(TOP_CONFIG) --report $(TOP_SIGNOFF)/report.json \
	  --gds $(HANDOFF_OUTPUT)/langur_bev/langur_bev.gds --odb $(TOP_RESULTS)/6_final.odb || status=1; \
	$(HANDOFF_CHECK) manifest --manifest $(HANDOFF_OUTPUT)/manifest.tsv \
	  --expect $(foreach level,$(HANDOFF_LEVELS),$(call handoff_expected,$(level))) || status=1; \
	$(HANDOFF_CHECK) top-reads --handoff $(HANDOFF_DIR)/langur_stripe --macro langur_stripe \
	  --config $(TOP_CONFIG) --report $(TOP_SIGNOFF)/report.json \
	  --flow $(TOP_FLOW_VIEWS) || status=1; \
	if [ $$status -ne 0 ]; then echo "handoff-check: FAIL"; else echo "handoff-check: PASS"; fi; \
	exit $$status

# Run one check on a bad input: it must fail, and on each planted fault
# $(call handoff_fails_with,WHAT,LOG,COMMAND,EXPECTED)
define handoff_fails_with
	@echo "Checking $(1), which must fail"
	@if $(3) > $(HANDOFF_SELFTEST)/$(2).log 2>&1; then \
	  cat $(HANDOFF_SELFTEST)/$(2).log; echo "check_handoff passed $(1)"; exit 1; \
	fi; \
	status=0; \
	for expected in $(4); do \
	  if grep -q -F "$$expected" $(HANDOFF_SELFTEST)/$(2).log; then echo "  failed as it must: $$expected"; \
	  else echo "  no failure: $$expected"; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then cat $(HANDOFF_SELFTEST)/$(2).log; echo "check_handoff failed, but not on each fault"; fi; \
	exit $$status

endef

# Each check of the hand-off on a bad input
# The partition's layout with one M4 shape removed is made here from the
# hand-off, since no layout is kept in the repository.
HANDOFF_SELFTEST = $(HANDOFF_WORK)/selftest
handoff-check-selftest:
	$(top_flow_views)
	@mkdir -p $(HANDOFF_SELFTEST)
	$(call handoff_fails_with,tests/cases/handoff_bad_abstract.lef against the partition's layout,lef_gds,\
	  $(HANDOFF_CHECK) lef-gds --lef tests/cases/handoff_bad_abstract.lef \
	    --gds $(HANDOFF_DIR)/langur_stripe/langur_stripe.gds $(HANDOFF_KIT),\
	  'LEF outline (0.000 0.000 214.812 144.000) differs' "pin clk: no M5 label 'clk' on its shapes" \
	  'pin cmd_col[0]: M4 shape (26.736 143.718 26.760 143.910) has no M4 pin shape' \
	  'M5: GDS shapes outside the LEF obstructions and pins')
	$(PYTHON) -c "import klayout.db as db; layout = db.Layout(); layout.read('$(HANDOFF_DIR)/langur_stripe/langur_stripe.gds'); \
	  shapes = layout.top_cell().shapes(layout.find_layer(40, 0)); shapes.erase(next(iter(shapes.each()))); \
	  layout.write('$(HANDOFF_SELFTEST)/langur_stripe_edited.gds')"
	$(call handoff_fails_with,the top's layout against a partition layout with one M4 shape less,merged,\
	  $(HANDOFF_CHECK) merged --gds $(HANDOFF_DIR)/langur_bev/langur_bev.gds --cell langur_stripe \
	    --part $(HANDOFF_SELFTEST)/langur_stripe_edited.gds,\
	  '1 shapes only in the top' 'layer 40/0')
	$(call handoff_fails_with,a top whose configuration reads tests/cases/handoff_bad_abstract.lef,top_reads,\
	  $(HANDOFF_CHECK) top-reads --handoff $(HANDOFF_DIR)/langur_stripe --macro langur_stripe \
	    --config tests/cases/handoff_other_views.toml --define handoff=$(HANDOFF_DIR) \
	    --report $(BUILD)/signoff/langur_bev/report.json --flow $(TOP_FLOW_VIEWS),\
	  'reads tests/cases/handoff_bad_abstract.lef as lef')
	$(call handoff_fails_with,tests/cases/handoff_views_slow.log,sessions,\
	  $(HANDOFF_CHECK) sessions --log tests/cases/handoff_views_slow.log,\
	  'not at slow alone' 'the parasitics of 1 objects were not read')
	$(call handoff_fails_with,the partition's layout against tests/cases/handoff_other_run.json,signoff_run,\
	  $(HANDOFF_CHECK) signoff-run --config signoff/langur_stripe.toml --report tests/cases/handoff_other_run.json \
	    --gds $(HANDOFF_DIR)/langur_stripe/langur_stripe.gds --odb $(STRIPE_RESULTS)/6_final.odb,\
	  'the sign-off run read other bytes from' 'the sign-off run did not read')
	$(call handoff_fails_with,tests/cases/handoff_manifest.tsv,manifest,\
	  $(HANDOFF_CHECK) manifest --manifest tests/cases/handoff_manifest.tsv --expect 'langur_stripe/langur_stripe\.gds',\
	  'handoff_bad_abstract.lef has' 'no file matching')
	@echo "handoff-check-selftest: every check failed on its bad input"

# Pictures of both levels, the top with the partitions' routed layouts
.PHONY: handoff-images
handoff-images:
	@mkdir -p $(HANDOFF_DIR)
	klayout -zz -rd def_file=$(STRIPE_RESULTS)/6_final.def -rd png_file=$(HANDOFF_DIR)/langur_stripe.png \
	  -rd width=1200 -rd extra_lefs= -rd routed=1 -r flow/common/layout_image.py
	klayout -zz -rd def_file=$(BEV_RESULTS)/6_final.def -rd png_file=$(HANDOFF_DIR)/langur_bev.png \
	  -rd width=1200 -rd extra_lefs=$(STRIPE_RESULTS)/langur_stripe.lef \
	  -rd macro_defs=$(STRIPE_RESULTS)/6_final.def -rd routed=1 -r flow/common/layout_image.py
