# Tool commands

SYNTHESIS_THREADS ?= 2
LAYOUT_EXE := $(shell command -v laypnr)
EQUIVALENCE_BUDGET_S ?= 600
EQUIVALENCE_LIBS = $(foreach flavour,L R,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
  INVBUF_$(flavour)VT_SS_nldm_220122.lib.gz SIMPLE_$(flavour)VT_SS_nldm_211120.lib.gz \
  AO_$(flavour)VT_SS_nldm_211120.lib.gz OA_$(flavour)VT_SS_nldm_211120.lib.gz SEQ_$(flavour)VT_SS_nldm_220123.lib))

# Synthesize one partition
#   $(1) top, $(2) constraints, $(3) output folder, $(4) macros, $(5) RTL files,
#   $(6) macro timing views
define run_synthesis
	gatesyn --run-record $(3)/synth.run.json tools/synth.tcl \
	  -top $(1) -sdc $(2) -out $(3) -macros "$(4)" -macro_libs "$(6)" -threads $(SYNTHESIS_THREADS) \
	  -- $(5) > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }
	grep -E '^Note: \[FLOW-040\]|^(cells|registers|area|worst slack) ' $(3)/synth.log
endef

# Prove a netlist equal to the RTL, with scan held off
#   $(1) top, $(2) folder, $(3) netlist without scan outputs, $(4) macros,
#   $(5) RTL files, $(6) synthesis stages, $(7) scan output ports,
#   $(8) empty, or "difference" for a netlist broken on purpose, which
#   passes only when the checker finds a difference (exit 1); no answer
#   (exit 2), a refusal or a time-out fails it as well
# The checker refuses symbolic links and inputs in its working folder, so it
# runs in the real folder with the inputs one level below.
define run_equivalence
	rm -rf $(2) && mkdir -p $(2)/inputs
	cp $(3) $(2)/inputs/netlist.v
	cp -r $(6) $(2)/inputs/stages
	gatesyn ref --top $(1) --remove-port $(7) \
	  $(foreach lib,$(EQUIVALENCE_LIBS) $(call macro_libs,$(4)),--lib $(lib)) \
	  -o $(2)/inputs/reference.v --findings $(2)/inputs/reference.found $(5) \
	  > $(2)/reference.log 2>&1 || { tail -20 $(2)/reference.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(call comma_list,$(EQUIVALENCE_LIBS) $(call macro_libs,$(4)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "budget_wall_s: $(EQUIVALENCE_BUDGET_S)"; \
	  echo "threads: $(SYNTHESIS_THREADS)"; \
	  echo "report_json: 'report.json'"; \
	} > $(2)/job.yaml
	cd $$(realpath $(2)) && eqcheck --config job.yaml > check.log 2>&1; \
	  status=$$?; tail -5 check.log; \
	  $(if $(8),if [ $$status -ne 1 ]; then echo "equivalence of the broken $(1) found no difference (exit $$status)"; exit 1; fi,if [ $$status -ne 0 ]; then echo "equivalence of $(1) not proved (exit $$status)"; exit 1; fi)
	@echo "$(if $(8),the broken $(1) differs from the RTL$(comma) as it must,equivalence of $(1) proved)"
endef

macro_libs = $(foreach macro,$(1),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
comma := ,
comma_list = $(subst $(eval) ,$(comma) ,$(foreach item,$(1),'$(item)'))
