# Scan shift and reset simulations

SIM_THREADS ?= 2
SIM = poppy sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
LAYOUT_EXE ?= $(shell command -v laypnr)
PYTHON ?= python3

# Revision of the netlists
# B0 reads build/NAME_b0 and writes to build/dft_b0, and C0 likewise.
REVISION ?= a0
DFT_SUFFIX = $(if $(filter b0 c0,$(REVISION)),_$(REVISION))
DFT_DIR = build/dft$(DFT_SUFFIX)
DFT_LEVELS = mysid_engine mysid_builder mysid_tg
DFT_CELLS = $(DFT_DIR)/cells/asap7.v
DFT_CELL_SOURCE = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Blocks, macro models and clock rules of each level
dft_blocks_mysid_tg = mysid_engine mysid_builder
dft_models_mysid_engine = tb/models/fakeram_256x128.sv
dft_models_mysid_builder = tb/models/fakeram7_64x256.sv
dft_models_mysid_tg = $(dft_models_mysid_engine) $(dft_models_mysid_builder)
dft_clocks_mysid_tg = --clock 41=ring_clk

# The routed netlist where it exists, else one written from the placed database
dft_results = build/$(1)$(DFT_SUFFIX)/results/asap7/$(1)/base
dft_netlist = $(or $(wildcard $(call dft_results,$(1))/6_final.v),$(DFT_DIR)/$(1)/3_place.v)
dft_netlists = $(call dft_netlist,$(1)) $(foreach block,$(dft_blocks_$(1)),$(call dft_netlist,$(block)))
dft_stage = $(if $(wildcard $(call dft_results,$(1))/6_final.v),routed,placed)

# Run a check into its log and show its report
#   $(1) log, $(2) line that marks a pass, $(3) command
# The check passes on exit 0 with its pass line in the log.
define run_check
	@mkdir -p $(dir $(1))
	@$(3) > $(1) 2>&1; status=$$?; \
	  grep -v ': warning: \|^poppy: warning:' $(1) | grep -v '^ *Time: '; \
	  if [ $$status -ne 0 ] || ! grep -q '$(2)' $(1); then echo "FAILED (exit $$status), see $(1)"; exit 1; fi
endef

# Run a check on a faulty copy and pass only when it fails on the fault
#   $(1) log, $(2) line that marks the expected failure, $(3) command
# A crash or a missing file ends without that line, so it fails the target.
define run_fault
	@mkdir -p $(dir $(1))
	@$(3) > $(1) 2>&1; status=$$?; \
	  grep '$(2)' $(1) | head -5; \
	  if [ $$status -eq 0 ] || ! grep -q '$(2)' $(1); then echo "check did not catch the fault (exit $$status), see $(1)"; exit 1; fi; \
	  echo "check caught the fault as expected"
endef

.PHONY: scan-checks scan-fault reset-fault
scan-checks: $(foreach level,$(DFT_LEVELS),scan-$(level) reset-$(level)) scan-fault reset-fault
	@echo "scan shift and reset checks passed on every level"

# Cell models for both threshold flavours
$(DFT_CELLS): tests/scan/cell_models.py
	$(PYTHON) tests/scan/cell_models.py $(DFT_CELL_SOURCE) $@

define dft_rules
.PHONY: scan-$(1) reset-$(1)

# Netlist of the placed database
$(DFT_DIR)/$(1)/3_place.v: $(call dft_results,$(1))/3_place.odb
	@mkdir -p $$(@D)
	@echo "netlist of $(1) from its placed database"
	printf 'read_db %s\nwrite_verilog %s\n' $$< $$@ > $$(@D)/write_netlist.tcl
	$(LAYOUT_EXE) -no_splash -threads 1 -exit $$(@D)/write_netlist.tcl > $$(@D)/write_netlist.log 2>&1 \
	  || { tail -20 $$(@D)/write_netlist.log; exit 1; }

# Chain trace, which writes the testbench's expectations
$(DFT_DIR)/$(1)/scan_chains.svh: $$(call dft_netlists,$(1)) $(DFT_CELLS) tests/scan/trace_chains.py tests/scan/netlist.py
	@echo "scan chain trace of $(1) ($$(call dft_stage,$(1)) netlist $$(call dft_netlist,$(1)))"
	@rm -f $$@
	$$(call run_check,$(DFT_DIR)/$(1)/trace.log,trace of $(1) passed,\
	  $(PYTHON) tests/scan/trace_chains.py --top $(1) $$(addprefix --netlist ,$$(call dft_netlists,$(1))) \
	  --models $(DFT_CELLS) $(addprefix --models ,$(dft_models_$(1))) $(dft_clocks_$(1)) \
	  --include $$@ --order $(DFT_DIR)/$(1)/scan_order.txt)

$(DFT_DIR)/$(1)/scan_order.txt: $(DFT_DIR)/$(1)/scan_chains.svh

scan-$(1): $(DFT_DIR)/$(1)/scan_chains.svh
	@echo "scan shift of $(1) ($$(call dft_stage,$(1)) netlist)"
	$$(call run_check,$(DFT_DIR)/$(1)/scan.log,^scan shift of $(1): all,\
	  $(SIM) --top scan_shift_tb -I $(DFT_DIR)/$(1) $(DFT_CELLS) $(dft_models_$(1)) $$(call dft_netlists,$(1)) \
	  tests/scan/scan_shift_tb.sv)

reset-$(1): $$(call dft_netlists,$(1)) $(DFT_CELLS)
	@echo "four-state reset of $(1) ($$(call dft_stage,$(1)) netlist)"
	$$(call run_check,$(DFT_DIR)/$(1)/reset.log,^reset of $(1): every control output known,\
	  $(SIM) --top reset_$(1)_tb $(DFT_CELLS) $(dft_models_$(1)) $$(call dft_netlists,$(1)) \
	  tests/scan/reset_watch.sv tests/scan/reset_$(1)_tb.sv)
endef

$(foreach level,$(DFT_LEVELS),$(eval $(call dft_rules,$(level))))

# Fault cases on the engine
# The broken chain skips the 101st flop of chain 2. The dropped reset leaves
# the desc_valid register loading its own output.
DFT_CASES = $(DFT_DIR)/cases

$(DFT_CASES)/broken_chain.v: $(call dft_netlist,mysid_engine) $(DFT_DIR)/mysid_engine/scan_order.txt tests/cases/break_chain.py tests/cases/netlist_edit.py
	$(PYTHON) tests/cases/break_chain.py $< $(DFT_DIR)/mysid_engine/scan_order.txt $@ --chain 2 --position 100

$(DFT_CASES)/dropped_reset.v: $(call dft_netlist,mysid_engine) $(DFT_CELLS) tests/cases/drop_reset.py tests/cases/netlist_edit.py
	$(PYTHON) tests/cases/drop_reset.py $< $@ --top mysid_engine --port desc_valid \
	  --models $(DFT_CELLS) $(addprefix --models ,$(dft_models_mysid_engine))

scan-fault: $(DFT_CASES)/broken_chain.v $(DFT_DIR)/mysid_engine/scan_chains.svh
	@echo "scan chain trace of the engine with a broken chain"
	$(call run_fault,$(DFT_CASES)/broken_chain_trace.log,^FAIL: chain 2 ,\
	  $(PYTHON) tests/scan/trace_chains.py --top mysid_engine --netlist $< \
	  --models $(DFT_CELLS) $(addprefix --models ,$(dft_models_mysid_engine)))
	@echo "scan shift of the engine with a broken chain, against the routed chains"
	$(call run_fault,$(DFT_CASES)/broken_chain_shift.log,^chain  2: .*FAIL,\
	  $(SIM) --top scan_shift_tb -I $(DFT_DIR)/mysid_engine $(DFT_CELLS) $(dft_models_mysid_engine) $< \
	  tests/scan/scan_shift_tb.sv)

reset-fault: $(DFT_CASES)/dropped_reset.v
	@echo "four-state reset of the engine with the desc_valid reset dropped"
	$(call run_fault,$(DFT_CASES)/dropped_reset.log,desc_valid .*UNKNOWN AFTER RESET,\
	  $(SIM) --top reset_mysid_engine_tb $(DFT_CELLS) $(dft_models_mysid_engine) $< \
	  tests/scan/reset_watch.sv tests/scan/reset_mysid_engine_tb.sv)
