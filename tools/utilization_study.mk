# Placement study of the engine's utilization
#
# Each case places an engine again from its own floorplan under one change
# and measures the placed utilization as the own check does (see
# utilization_study.sh). The first two cases ask how much of the C0
# engine's miss comes from the B0 constraints, which the C0 layout has from
# its first placement while the B0 engine had them only as an ECO of the
# routed A0 engine. The others ask whether the layout tool's own settings
# for area against period recover the room. The study judges nothing: it
# fails only when a case cannot run or its figures cannot be read.
#
#   make utilization-study     every case, three at a time, 4 threads each
#
# Cases: name, level, constraints appended, set_opt_config options, SDC edit
STUDY_DIR = build/utilization_study
STUDY_CASES = a0 a0_b0_limits c0 c0_transition_120 c0_area_price_0.5 c0_area_price_0 \
  c0_slack_for_area c0_small_rebuilds c0_no_rebuilds c0_slack_for_area_small_rebuilds
study_a0 = mysid_engine - - -
# The B0 overlay from the first placement, on A0's netlist and floorplan
study_a0_b0_limits = mysid_engine eco/constraints/b0.sdc - -
study_c0 = mysid_engine_c0 - - -
# Diagnostic only: the design-wide limit back at A0's 120 ps
study_c0_transition_120 = mysid_engine_c0 - - 's/^set_max_transition 90.0000 \[current_design\]/set_max_transition 120 [current_design]/'
# A lower price of period in area far from the target (default 1.2)
study_c0_area_price_0.5 = mysid_engine_c0 - '-area_per_period 0.5' -
study_c0_area_price_0 = mysid_engine_c0 - '-area_per_period 0' -
# Slack beyond the target given back for area
study_c0_slack_for_area = mysid_engine_c0 - '-spend_slack 1' -
# Setup repair rebuilding few and small cones, or none
study_c0_small_rebuilds = mysid_engine_c0 - '-light_remap 1' -
study_c0_no_rebuilds = mysid_engine_c0 - '-keep_logic 1' -
study_c0_slack_for_area_small_rebuilds = mysid_engine_c0 - '-spend_slack 1 -light_remap 1' -

.PHONY: utilization-study
utilization-study: $(foreach case,$(STUDY_CASES),$(STUDY_DIR)/$(case)/summary.txt)
	@echo "placed utilization of each case (target 54% within 3 points)"
	@for case in $(STUDY_CASES); do tail -1 $(STUDY_DIR)/$$case/summary.txt; done | tee $(STUDY_DIR)/summary.txt

define study_rule
$(STUDY_DIR)/$(1)/summary.txt: build/$(word 1,$(study_$(1)))/place.done tools/utilization_study.sh
	FLOW_HOME=$(FLOW_HOME) STUDY_THREADS=4 PYTHON=$(PYTHON) tools/utilization_study.sh $(1) $(STUDY_DIR)/$(1) \
	  $(study_$(1))
endef
$(foreach case,$(STUDY_CASES),$(eval $(call study_rule,$(case))))
