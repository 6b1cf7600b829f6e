# Tool commands

FLOW_HOME ?= /opt/orfs/flow

# synthesis: gatesyn, at the slow corner with three threshold voltages
GATESYN      ?= gatesyn
SYNTH_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS     = LVT RVT SLVT
SYNTH_LIBS    = $(foreach vt,$(SYNTH_VTS),\
                  $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
SYNTH_MACRO_LIBS = $(SYNTH_LIB_DIR)/fakeram_256x128.lib $(SYNTH_LIB_DIR)/fakeram_256x64.lib
# Flip-flops are LVT only. DFFHQx4 has no scan twin, and scan cells come in after the floorplan.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

define run_synthesis
	@mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(DESIGN) \
	SYNTH_RTL_FILES="$(RTL_FILES)" \
	SYNTH_INCLUDE_DIRS="$(RTL_INCLUDES)" \
	SYNTH_LIB_FILES="$(SYNTH_LIBS)" \
	SYNTH_MACRO_LIB_FILES="$(SYNTH_MACRO_LIBS)" \
	SYNTH_SDC=constraints/flow.sdc \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_PARAMETERS="$(if $(LANES),LANES=$(LANES))" \
	SYNTH_OUT_DIR=$(abspath $(SYNTH_DIR)) \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	cp $(SYNTH_DIR)/synth.v $@
endef

# place and route: the stock flow on laypnr
LAYPNR ?= /usr/local/bin/laypnr
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(abspath flow/config.mk) \
         WORK_HOME=$(abspath $(BUILD)/orfs) \
         OPENROAD_EXE=$(LAYPNR) \
         SYNTH_NETLIST_FILES=$(abspath $(BUILD)/synth.v) \
         SDC_FILE=$(abspath $(BUILD)/layout.sdc) \
         LAYOUT_SDC=$(abspath constraints/flow.sdc) \
         NUM_CORES=$(THREADS)
ORFS_RESULTS = $(BUILD)/orfs/results/asap7/$(DESIGN)/base

# Write a stage's database and DEF, and its netlist unless synthesis wrote that.
define save_stage
	cp $(ORFS_RESULTS)/$(1).odb $(BUILD)/$(2).odb
	cd $(BUILD) && STAGE=$(2) STAGE_NETLIST=$(if $(3),0,1) $(LAYPNR) -exit -no_init $(abspath flow/write_views.tcl) \
	  > $(2).views.log 2>&1 || { tail $(2).views.log; exit 1; }
endef

define run_floorplan
	@echo 'source $(abspath constraints/flow.sdc)' > $(BUILD)/layout.sdc
	$(ORFS) clean_all > /dev/null
	$(ORFS) synth > $(BUILD)/synth.orfs.log 2>&1 || { tail -20 $(BUILD)/synth.orfs.log; exit 1; }
	$(call save_stage,1_synth,synth,keep netlist)
	$(ORFS) do-floorplan > $(BUILD)/floorplan.log 2>&1 || { tail -30 $(BUILD)/floorplan.log; exit 1; }
	$(call save_stage,2_floorplan,floorplan)
endef

define run_place
	$(ORFS) clean_place clean_cts clean_route clean_finish clean_abstract > /dev/null
	$(ORFS) do-place > $(BUILD)/place.log 2>&1 || { tail -30 $(BUILD)/place.log; exit 1; }
	$(call save_stage,3_place,place)
	$(call report_timing,place,func)
endef

# Time a stage in one mode at the slow corner, with placement parasitics.
define report_timing
	cd $(BUILD) && STAGE=$(1) TIMING_SDC=$(abspath constraints/$(2).sdc) TIMING_LIBS="$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LAYER_PARASITICS_FILE=$(abspath flow/setrc.tcl) \
	  $(LAYPNR) -exit -no_init $(abspath flow/report_timing.tcl) > $(1).$(2).timing.rpt 2>&1 || { tail $(1).$(2).timing.rpt; exit 1; }
	@grep -E "^(wns|tns|worst slack)" $(BUILD)/$(1).$(2).timing.rpt
endef

# equivalence: eqcheck, in two proofs with registers paired by name. The synthesized netlist is proved against
# the word-level RTL as synthesis read it, then the placed netlist against the synthesized one.
EQCHECK ?= eqcheck
EQ_DIR   = $(BUILD)/equivalence

# Scan outputs come off both sides, and scan_en is held low: the chains are not part of the function.
drop_scan_out = perl -0pe 's/,\s*scan_out\)/)/; s/output \[15:0\] scan_out;/wire [15:0] scan_out;/; s/\n\s*wire \[15:0\] scan_out;(?=\n\s*wire \[15:0\] scan_out;)//'

# Prove $(1)/inputs/golden.v against $(1)/inputs/candidate.v, with extra job lines $(2).
define prove
	{ echo "input_paths:"; \
	  echo "  - inputs/golden.v"; \
	  echo "  - inputs/candidate.v"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)))]"; \
	  echo "ignored_cells: [TAPCELL_ASAP7_75t_L]"; \
	  echo "registers: paired"; \
	  echo "clock: [clk, hclk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  for line in $(2); do echo "$$line"; done; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: check.log"; } > $(1)/job.yaml
	cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; grep Verdict run.log; \
	  if [ $$status -ne 0 ]; then echo "$(1): exit $$status, not proved"; exit 1; fi
endef

define run_synth_equivalence
	rm -rf $(EQ_DIR)/synth && mkdir -p $(EQ_DIR)/synth/inputs
	$(drop_scan_out) $(SYNTH_DIR)/words.v > $(EQ_DIR)/synth/inputs/golden.v
	$(drop_scan_out) $(BUILD)/synth.v > $(EQ_DIR)/synth/inputs/candidate.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/synth/inputs/stages
	$(call prove,$(EQ_DIR)/synth,"coarse_cells: words" "hints: ['inputs/stages']")
	touch $@
endef

define run_place_equivalence
	rm -rf $(EQ_DIR)/place && mkdir -p $(EQ_DIR)/place/inputs
	$(drop_scan_out) $(BUILD)/synth.v > $(EQ_DIR)/place/inputs/golden.v
	$(drop_scan_out) $(BUILD)/place.v > $(EQ_DIR)/place/inputs/candidate.v
	$(call prove,$(EQ_DIR)/place,)
	touch $@
endef
comma := ,
empty :=
space := $(empty) $(empty)
