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
         LAYOUT_SDC=$(abspath $(BUILD)/layout.sdc) \
         NUM_CORES=$(THREADS)
ORFS_RESULTS = $(BUILD)/orfs/results/asap7/$(DESIGN)/base

# Write a stage's database and DEF, and its netlist unless synthesis wrote that.
define save_stage
	cp $(ORFS_RESULTS)/$(1).odb $(BUILD)/$(2).odb
	cd $(BUILD) && STAGE=$(2) STAGE_NETLIST=$(if $(3),0,1) $(LAYPNR) -exit -no_init $(abspath flow/write_views.tcl) \
	  > $(2).views.log 2>&1 || { tail $(2).views.log; exit 1; }
endef

define run_floorplan
	@printf 'source %s\nsource %s\n' $(abspath constraints/flow.sdc) $(abspath constraints/reserve.sdc) > $(BUILD)/layout.sdc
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

# Clock tree, routing, repair and final views: the flow's later steps on laypnr, then laypnr's own routed repair
ORFS_REPORTS = $(BUILD)/orfs/reports/asap7/$(DESIGN)/base
ORFS_LOGS    = $(BUILD)/orfs/logs/asap7/$(DESIGN)/base
STAGE_LIBS_slow = $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)
STAGE_LIBS_fast = $(subst _SS_,_FF_,$(SYNTH_LIBS)) $(SYNTH_MACRO_LIBS)

# laypnr's tree builder spends skew on slack unless -max_skew bounds it. Port registers must stay within 30 ps of the
# mean arrival, so the whole tree is held to 25 ps.
CTS_SETTINGS = CTS_ARGS="-max_skew 25"

# Time a stage in mode $(2) at corner $(3), with parasitics $(4) (placement or extracted), behind its built tree.
define time_stage
	cd $(BUILD) && STAGE=$(1) TIMING_NAME=$(2).$(3) TIMING_SDC=$(abspath constraints/$(2).sdc) \
	  TIMING_LIBS="$(STAGE_LIBS_$(3))" CLOCK_TREE_BUILT=1 TIMING_PARASITICS=$(4) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LAYER_PARASITICS_FILE=$(abspath flow/setrc.tcl) \
	  $(LAYPNR) -exit -no_init $(abspath flow/report_timing.tcl) > $(1).$(2).$(3).timing.rpt 2>&1 \
	  || { tail $(1).$(2).$(3).timing.rpt; exit 1; }
	@echo "$(1) $(2) $(3):" $$(grep -E "^(tns|worst slack)" $(BUILD)/$(1).$(2).$(3).timing.rpt | tr '\n' ' ')
endef

define time_stage_all
	$(call time_stage,$(1),func,slow,$(2))
	$(call time_stage,$(1),func,fast,$(2))
	$(call time_stage,$(1),shift,slow,$(2))
	$(call time_stage,$(1),shift,fast,$(2))
endef

define run_cts
	$(ORFS) clean_cts clean_route clean_finish > /dev/null
	$(ORFS) $(CTS_SETTINGS) do-cts > $(BUILD)/cts.log 2>&1 || { tail -30 $(BUILD)/cts.log; exit 1; }
	@grep -h "CTS-0901\|RSZ-0032\|RSZ-0040" $(ORFS_LOGS)/4_1_cts.log || true
	$(call save_stage,4_cts,cts)
	$(call time_stage_all,cts,placement)
endef

# The router stops on overflow and leaves its congestion report, which is kept beside the stage.
define run_route
	$(ORFS) clean_route clean_finish > /dev/null
	$(ORFS) do-5_1_grt > $(BUILD)/route.grt.log 2>&1 || { cp $(ORFS_REPORTS)/congestion.rpt $(BUILD)/route.congestion.rpt; \
	  tail -30 $(BUILD)/route.grt.log; echo "global route overflows: see $(BUILD)/route.congestion.rpt"; exit 1; }
	sed -n '/Final congestion report/,/^Total/p; /GRT-9011/p' $(ORFS_LOGS)/5_1_grt.log > $(BUILD)/route.congestion.rpt
	@awk '/^Total/ { total = $$NF } END { if (total != "0") { print "global route: overflow " total; exit 1 } }' \
	  $(BUILD)/route.congestion.rpt
	@cat $(BUILD)/route.congestion.rpt
	$(ORFS) do-5_2_route > $(BUILD)/route.log 2>&1 || { tail -30 $(BUILD)/route.log; exit 1; }
	@echo "detailed route: $$(grep -c '^violation type' $(ORFS_REPORTS)/5_route_drc.rpt) violations left"
	$(call save_stage,5_2_route,route)
	$(call time_stage_all,route,extracted)
endef

# Repair on extracted wires with laypnr's repair_routed_timing, which routes and extracts again after each round.
define run_eco
	$(ORFS) run RUN_SCRIPT=$(abspath tools/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco ECO_INPUT=$(abspath $(BUILD)/route.odb) \
	  ECO_OUTPUT=$(abspath $(BUILD)/eco.odb) > $(BUILD)/eco.log 2>&1 || { tail -30 $(BUILD)/eco.log; exit 1; }
	@sed -n '/^eco: /p; /^worst slack\|^tns/p' $(BUILD)/eco.log
	cd $(BUILD) && STAGE=eco STAGE_NETLIST=1 $(LAYPNR) -exit -no_init $(abspath flow/write_views.tcl) \
	  > eco.views.log 2>&1 || { tail eco.views.log; exit 1; }
	$(call time_stage_all,eco,extracted)
endef

# Fill, the final report and the GDS merge with KLayout run on the repaired database in the flow's place of the
# routed one. The final DEF is the one that the GDS is streamed from.
define run_final
	$(ORFS) clean_finish > /dev/null
	cp $(BUILD)/eco.odb $(ORFS_RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish > $(BUILD)/final.log 2>&1 || { tail -30 $(BUILD)/final.log; exit 1; }
	$(ORFS) do-gds > $(BUILD)/final.gds.log 2>&1 || { tail -30 $(BUILD)/final.gds.log; exit 1; }
	@grep -h "Percentage drop\|^Net  " $(ORFS_LOGS)/6_report.log || true
	cp $(ORFS_RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(ORFS_RESULTS)/6_final.def $(BUILD)/final.def
	cp $(ORFS_RESULTS)/6_final.v $(BUILD)/final.v
	cp $(ORFS_RESULTS)/6_final.gds $(BUILD)/final.gds
endef

# Setup slack at SS by class of path, in the functional mode, on stage $(1) with parasitics $(2) (placement or
# extracted), behind its built tree when $(3) is 1. Endpoints below CLASS_BOUND ps are sorted into the classes.
CLASS_BOUND ?= 250
define path_classes
	@mkdir -p $(BUILD)/classes
	cd $(BUILD) && CLASS_DB=$(1).odb CLASS_LIBS="$(STAGE_LIBS_slow)" CLASS_SDC=$(abspath constraints/func.sdc) \
	  CLASS_CORNER=SS CLASS_PARASITICS=$(2) CLASS_TREE_BUILT=$(3) CLASS_BOUND=$(CLASS_BOUND) \
	  CLASS_WORK=$(abspath $(BUILD)/classes) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  LAYER_PARASITICS_FILE=$(abspath flow/setrc.tcl) \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) $(abspath flow/path_classes.tcl) > $(1).classes.rpt 2>&1 \
	  || { tail $(1).classes.rpt; exit 1; }
	@grep "^path classes" $(BUILD)/$(1).classes.rpt
endef
