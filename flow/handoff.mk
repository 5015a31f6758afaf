# Hand-off views

HANDOFF_DIR = build/handoff
HANDOFF_LEVELS = $(PARTITIONS) $(TOP)
HANDOFF_REVISIONS = a0 b0 c0
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_THREADS ?= 2
HANDOFF_SCRIPTS = flow/handoff.mk $(wildcard flow/handoff/*.tcl) scripts/tighten_liberty.py

# Where each revision lies
# B0 is an ECO of the routed A0 databases. Its results mirror A0's in build
# folders of their own, and its constraints are A0's with an overlay read last.
handoff_build_a0 = build/$(1)
handoff_build_b0 = build/$(1)_b0
handoff_views_a0 = $(VIEW_DIR)
handoff_views_b0 = build/views_b0
handoff_sdc_a0 = constraints/$(1).sdc
handoff_sdc_b0 = constraints/$(1).sdc $(B0_SDC_OVERLAY_$(1))

# C0 lays out the engine anew and keeps the builder's B0 layout, whose C0
# build folder is a link to the B0 one (make c0-builder-links).
handoff_build_c0 = build/$(1)_c0
handoff_views_c0 = build/views_c0
handoff_sdc_c0 = $(handoff_sdc_b0)

handoff_results = $(call handoff_build_$(2),$(1))/results/asap7/$(1)/base
handoff_out = $(HANDOFF_DIR)/$(2)/$(1)
handoff_blocks = $(if $(filter $(TOP),$(1)),$(PARTITIONS))
handoff_macro_libs = $(foreach macro,$(MACROS_$(1)),$(MACRO_LIB_DIR)/$(macro).lib)
handoff_inputs = $(addprefix $(call handoff_results,$(1),$(2))/6_final.,odb gds v) \
  $(call handoff_sdc_$(2),$(1)) $(call handoff_macro_libs,$(1)) \
  $(foreach block,$(call handoff_blocks,$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(handoff_views_$(2))/$(block)_$(corner).lib))

# Settings of every layout session
handoff_session = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 HANDOFF_LEVEL=$(1) HANDOFF_REVISION=$(2) \
  HANDOFF_OUT=$(call handoff_out,$(1),$(2)) HANDOFF_THREADS=$(HANDOFF_THREADS) \
  HANDOFF_DB=$(call handoff_results,$(1),$(2))/6_final.odb HANDOFF_SPEF=$(call handoff_out,$(1),$(2))/$(1)_slow.spef \
  HANDOFF_SDC="$(call handoff_sdc_$(2),$(1))" HANDOFF_MACRO_LIBS="$(call handoff_macro_libs,$(1))" \
  HANDOFF_BLOCKS="$(call handoff_blocks,$(1))" HANDOFF_BLOCK_VIEWS=$(handoff_views_$(2))

# Views of one level and revision
# Every file is rebuilt when the content of an input changes. Each timing
# view comes from a session of its own at one corner, from the functional
# constraints with no port driver. The partitions' views then get the
# 90 ps limit on their signal pins that the top was built with. The mode
# constraints are read with the port drivers and written out resolved.
#   $(1) level, $(2) revision
define handoff_rules
.PHONY: handoff-$(2)-$(1)
handoff-$(2)-$(1): $(HANDOFF_DIR)/$(2)/$(1).done

$(HANDOFF_DIR)/$(2)/$(1).key: FORCE
	@missing=""; \
	for file in $(call handoff_inputs,$(1),$(2)); do [ -e $$$$file ] || missing="$$$$missing $$$$file"; done; \
	if [ -n "$$$$missing" ]; then echo "hand-off views of $(1) ($(2)): missing$$$$missing"; exit 1; fi
	$$(call content_key,$(call handoff_inputs,$(1),$(2)) $(HANDOFF_SCRIPTS),$(HANDOFF_CORNERS) $(HANDOFF_MODES))

$(HANDOFF_DIR)/$(2)/$(1).done: $(HANDOFF_DIR)/$(2)/$(1).key
	@echo "hand-off views of $(1) ($(2)) in $(call handoff_out,$(1),$(2))"
	@rm -rf $(call handoff_out,$(1),$(2)) && mkdir -p $(call handoff_out,$(1),$(2))/logs
	cp $(call handoff_results,$(1),$(2))/6_final.gds $(call handoff_out,$(1),$(2))/$(1).gds
	cp $(call handoff_results,$(1),$(2))/6_final.v $(call handoff_out,$(1),$(2))/$(1).v
	@echo "  extraction"
	@$(call handoff_session,$(1),$(2)) HANDOFF_STEP=extraction HANDOFF_CORNER=slow \
	  $$(LAYOUT_EXE) -exit flow/handoff/extract.tcl > $(call handoff_out,$(1),$(2))/logs/extraction.log 2>&1 \
	  || { tail -20 $(call handoff_out,$(1),$(2))/logs/extraction.log; exit 1; }
	cp $(call handoff_out,$(1),$(2))/$(1)_slow.spef $(call handoff_out,$(1),$(2))/$(1)_typical.spef
	cp $(call handoff_out,$(1),$(2))/$(1)_slow.spef $(call handoff_out,$(1),$(2))/$(1)_fast.spef
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "  timing view at the $$$$corner corner"; \
	  $(call handoff_session,$(1),$(2)) HANDOFF_STEP="timing view" HANDOFF_CORNER=$$$$corner \
	    $$(LAYOUT_EXE) -exit flow/handoff/timing_view.tcl > $(call handoff_out,$(1),$(2))/logs/view_$$$$corner.log 2>&1 \
	    || { tail -20 $(call handoff_out,$(1),$(2))/logs/view_$$$$corner.log; exit 1; }; \
	  $(if $(filter $(1),$(PARTITIONS)),mv $(call handoff_out,$(1),$(2))/$(1)_$$$${corner}.lib \
	    $(call handoff_out,$(1),$(2))/logs/$(1)_$$$${corner}_model.lib; \
	  $(PYTHON) scripts/tighten_liberty.py --limit-ps 90 --outputs $(call handoff_out,$(1),$(2))/logs/$(1)_$$$${corner}_model.lib \
	    $(call handoff_out,$(1),$(2))/$(1)_$$$${corner}.lib || exit 1;) \
	done
	@for mode in $(HANDOFF_MODES); do \
	  echo "  constraints of $$$$mode"; \
	  $(call handoff_session,$(1),$(2)) HANDOFF_STEP=constraints HANDOFF_CORNER=slow HANDOFF_MODE=$$$$mode \
	    $$(LAYOUT_EXE) -exit flow/handoff/constraints.tcl > $(call handoff_out,$(1),$(2))/logs/constraints_$$$$mode.log 2>&1 \
	    || { tail -20 $(call handoff_out,$(1),$(2))/logs/constraints_$$$$mode.log; exit 1; }; \
	done
	@ls $(call handoff_out,$(1),$(2))
	touch $$@
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS), \
  $(eval $(call handoff_rules,$(level),$(revision)))))

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS)) clean-handoff
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))
handoff-a0: $(foreach level,$(HANDOFF_LEVELS),handoff-a0-$(level))
handoff-b0: $(foreach level,$(HANDOFF_LEVELS),handoff-b0-$(level))
handoff-c0: c0-builder-links $(foreach level,$(HANDOFF_LEVELS),handoff-c0-$(level))

clean-handoff:
	rm -rf $(HANDOFF_DIR)

# Timing summary of every level and revision
# B0's and C0's own checks are kept apart from A0's. C0 builds the engine
# and the top anew and takes B0's builder unchanged. A revision with no
# sign-off run at all is stated as not run, and any other missing figure
# fails.
TIMING_SUMMARY = runs/timing_summary.rst
TIMING_SUMMARY_CHECKS = a0=$(CHECKS_DIR)/logs b0=build/checks_b0/logs c0=build/checks_c0/logs

.PHONY: timing-summary fault-timing-summary
timing-summary:
	$(PYTHON) scripts/timing_summary.py --signoff build/signoff $(addprefix --checks ,$(TIMING_SUMMARY_CHECKS)) \
	  --levels $(HANDOFF_LEVELS) --revision-levels c0=mysid_engine,mysid_tg --reuse c0=b0 \
	  --output $(TIMING_SUMMARY)

# Show that the summary fails on a missing section
# The complete case must pass and every other case must fail.
TIMING_SUMMARY_CASES = $(HANDOFF_DIR)/cases
fault-timing-summary:
	@$(PYTHON) tests/cases/timing_summary.py $(TIMING_SUMMARY_CASES)
	@status=0; \
	for case in $$(ls $(TIMING_SUMMARY_CASES)); do \
	  folder=$(TIMING_SUMMARY_CASES)/$$case; \
	  $(PYTHON) scripts/timing_summary.py --signoff $$folder/signoff --checks a0=$$folder/checks \
	    --levels case_level --output $$folder/summary.rst > $$folder/summary.log 2>&1; \
	  result=$$?; \
	  grep '^FAIL' $$folder/summary.log; \
	  if [ $$case = complete ] && [ $$result = 0 ]; then echo "PASS  $$case passed"; \
	  elif [ $$case != complete ] && [ $$result = 1 ]; then echo "PASS  $$case failed as expected"; \
	  else echo "FAIL  $$case exited with $$result"; status=1; fi; \
	done; \
	[ $$status = 0 ] && echo "the timing summary failed on every bad input"; exit $$status
