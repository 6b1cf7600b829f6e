# Release 1.4: the metal-only change on laypnr

# laypnr runs the change script on release 1.3's final layout in the flow's environment, with a flow folder of its
# own. The stage views, the GDS merge and the timing reports then take the changed database as the final one.
R3_ORFS    = $(ORFS) WORK_HOME=$(abspath $(R3)/orfs)
R3_RESULTS = $(R3)/orfs/results/asap7/$(DESIGN)/base
# Layers on which the touched nets are routed again. M6 and M7 stay as they are.
ECO_LAYERS = M2-M5

define run_error_eco
	@mkdir -p $(R3_RESULTS)
	ECO_START_DEF=$(abspath $(BUILD)/final.def) ECO_START_ODB=$(abspath $(BUILD)/final.odb) \
	  ECO_DEF=$(abspath $(R3)/eco.def) ECO_ODB=$(abspath $(R3)/final.odb) ECO_SPARES=$(abspath $(R3)/spares_used.tsv) \
	  ECO_LAYERS=$(ECO_LAYERS) \
	  $(R3_ORFS) run RUN_SCRIPT=$(abspath eco/error_flag.tcl) RUN_LOG_NAME_STEM=error_eco \
	  > $(R3)/error_eco.log 2>&1 || { tail -30 $(R3)/error_eco.log; exit 1; }
	@grep -h "FLW-02[0-9][0-9]\|eco_splice:" $(R3)/error_eco.log
	cd $(R3) && STAGE=final STAGE_NETLIST=1 $(LAYPNR) -exit -no_init $(abspath flow/write_views.tcl) \
	  > final.views.log 2>&1 || { tail final.views.log; exit 1; }
	cp $(R3)/final.def $(R3_RESULTS)/6_final.def
	$(R3_ORFS) do-gds > $(R3)/final.gds.log 2>&1 || { tail -30 $(R3)/final.gds.log; exit 1; }
	@! grep -i "warning.*via" $(R3)/final.gds.log || { echo "release 1.4: vias lost in the GDS merge"; exit 1; }
	cp $(R3_RESULTS)/6_final.gds $(R3)/final.gds
endef

# Time the changed block like a stage, then the paths through the used spares at SS (setup) and FF (hold).
define eco_paths
	cd $(BUILD) && STAGE=final TIMING_NAME=func.$(1) TIMING_SDC=$(abspath constraints/func.sdc) \
	  TIMING_LIBS="$(STAGE_LIBS_$(1))" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  LAYER_PARASITICS_FILE=$(abspath flow/setrc.tcl) ECO_SPARES=$(abspath $(BUILD)/spares_used.tsv) \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) $(abspath eco/eco_paths.tcl) > eco_paths.func.$(1).rpt 2>&1 \
	  || { tail eco_paths.func.$(1).rpt; exit 1; }
	@grep "^eco paths" $(BUILD)/eco_paths.func.$(1).rpt
endef

# The changed block's routed netlist against its synthesized one, on eqcheck. The used spare flip-flops take the
# names of the registers that they stand for, and only the unused ones are taken out. The bad case swaps the two
# synchronizer stages in a copy of the list, which the proof must reject. eqcheck's points of difference are written
# as "differs at NAME" lines, which the case's expected message names.
define run_r3_final_equivalence
	rm -rf $(R3)/equivalence/final $@ && mkdir -p $(R3)/equivalence/final/inputs
	$(drop_scan_out) $(R3)/synth.v > $(R3)/equivalence/final/inputs/golden.v
	$(drop_scan_out) $(R3)/final.v > $(R3)/equivalence/final/with_spares.v
	python3 scripts/map_spare_flops.py $(R3)/equivalence/final/with_spares.v $(R3)/equivalence/final/inputs/candidate.v \
	  --spares eco/spares_used.tsv --reference $(R3)/synth.v
	$(call prove,$(R3)/equivalence/final,)
	rm -rf $(R3)/equivalence/final_case && mkdir -p $(R3)/equivalence/final_case/inputs
	cp $(R3)/equivalence/final/inputs/golden.v $(R3)/equivalence/final_case/inputs/golden.v
	sed -f tests/cases/r3_equivalence_stages_swapped.sed eco/spares_used.tsv > $(R3)/equivalence/final_case/spares_used.tsv
	python3 scripts/map_spare_flops.py $(R3)/equivalence/final/with_spares.v $(R3)/equivalence/final_case/inputs/candidate.v \
	  --spares $(R3)/equivalence/final_case/spares_used.tsv --reference $(R3)/synth.v
	@expected=$$(sed -n 's/^# expect: //p' tests/cases/r3_equivalence_stages_swapped.sed); \
	if ( $(call prove,$(R3)/equivalence/final_case,) ) > $(R3)/equivalence/final_case/prove.log 2>&1; then \
	  echo "FAIL: tests/cases/r3_equivalence_stages_swapped.sed passed the proof"; exit 1; \
	elif sed -n 's/.*Found difference for PO: \([^:]*\):.*/differs at \1/p' $(R3)/equivalence/final_case/run.log \
	       > $(R3)/equivalence/final_case/differences.txt && grep -q -- "$$expected" $(R3)/equivalence/final_case/differences.txt; then \
	  echo "ok: tests/cases/r3_equivalence_stages_swapped.sed fails the proof with '$$expected'"; \
	else \
	  echo "FAIL: tests/cases/r3_equivalence_stages_swapped.sed did not fail with '$$expected'"; tail -5 $(R3)/equivalence/final_case/run.log; \
	  cat $(R3)/equivalence/final_case/differences.txt; exit 1; \
	fi
	touch $@
endef
