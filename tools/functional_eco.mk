# Functional ECO of release 1.2

# laypnr runs the ECO script on release 1.1's routed database in the flow's
# environment, with a flow folder of its own, then writes the stage views and times the result. The GDS is
# streamed from the ECO's DEF by the flow's KLayout merge.
R2_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(abspath flow/config.mk) \
            WORK_HOME=$(abspath $(R2)/orfs) \
            OPENROAD_EXE=$(LAYPNR) \
            SYNTH_NETLIST_FILES=$(abspath $(R2)/synth.v) \
            SDC_FILE=$(abspath $(BUILD)/layout.sdc) \
            LAYOUT_SDC=$(abspath constraints/flow.sdc) \
            NUM_CORES=$(THREADS)
R2_ORFS_RESULTS = $(R2)/orfs/results/asap7/$(DESIGN)/base

define run_functional_eco
	@mkdir -p $(R2_ORFS_RESULTS)
	$(R2_ORFS) run RUN_SCRIPT=$(abspath flow/functional_eco.tcl) RUN_LOG_NAME_STEM=functional_eco \
	  ECO_START=$(abspath $(BUILD)/final.odb) ECO_REGISTERS=$(abspath $(R2)/synth/registers.tsv) \
	  ECO_NETLIST=$(abspath $(R2)/synth.v) ECO_OUTPUT=$(abspath $(R2)/final.odb) \
	  > $(R2)/functional_eco.log 2>&1 || { tail -30 $(R2)/functional_eco.log; exit 1; }
	@grep -h "FLW-09\(69\|72\|74\|76\|77\)\|Number of violations\|Placed .* filler" $(R2)/functional_eco.log
	cd $(R2) && STAGE=final STAGE_NETLIST=1 $(LAYPNR) -exit -no_init $(abspath flow/write_views.tcl) \
	  > final.views.log 2>&1 || { tail final.views.log; exit 1; }
	cp $(R2)/final.def $(R2_ORFS_RESULTS)/6_final.def
	$(R2_ORFS) do-gds > $(R2)/final.gds.log 2>&1 || { tail -30 $(R2)/final.gds.log; exit 1; }
	cp $(R2_ORFS_RESULTS)/6_final.gds $(R2)/final.gds
	$(R2_MAKE) r2-timing
endef

# Time the changed block like a stage, then the paths through the new cells at SS (setup) and FF (hold).
.PHONY: r2-timing
r2-timing:
	$(call time_stage_all,final,extracted)
	$(call eco_paths,slow)
	$(call eco_paths,fast)

define eco_paths
	cd $(BUILD) && STAGE=final TIMING_NAME=func.$(1) TIMING_SDC=$(abspath constraints/func.sdc) \
	  TIMING_LIBS="$(STAGE_LIBS_$(1))" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  LAYER_PARASITICS_FILE=$(abspath flow/setrc.tcl) \
	  $(LAYPNR) -exit -no_init $(abspath flow/eco_paths.tcl) > eco_paths.func.$(1).rpt 2>&1 \
	  || { tail eco_paths.func.$(1).rpt; exit 1; }
	@grep "eco paths" $(BUILD)/eco_paths.func.$(1).rpt
endef
