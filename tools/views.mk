# Hand-off views

VIEWS_DIR    = $(BUILD)/views
VIEW_CORNERS = SS TT FF
STAGE_LIBS_typical = $(subst _SS_,_TT_,$(SYNTH_LIBS)) $(SYNTH_MACRO_LIBS)
view_libs_SS = $(STAGE_LIBS_slow)
view_libs_TT = $(STAGE_LIBS_typical)
view_libs_FF = $(STAGE_LIBS_fast)

VIEW_LEF     = $(VIEWS_DIR)/$(DESIGN).lef
VIEW_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEW_SPEF    = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN).$(corner).spef)
VIEW_SDC     = $(VIEWS_DIR)/$(DESIGN).func.sdc $(VIEWS_DIR)/$(DESIGN).shift.sdc
VIEW_FILES   = $(VIEW_LEF) $(VIEW_LIBERTY) $(VIEW_SPEF) $(VIEW_SDC) $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).gds
VIEW_INPUTS  = $(BUILD)/final.odb flow/setrc.tcl $(wildcard flow/views/*) $(wildcard constraints/*.sdc)

# Each view is written in a laypnr session of its own, from the final database.
VIEWS_SESSION = cd $(VIEWS_DIR) && VIEWS_DB=$(abspath $(BUILD)/final.odb) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  LAYER_PARASITICS_FILE=$(abspath flow/setrc.tcl)
VIEWS_ROUTER = $(LAYPNR) -exit -no_init -threads $(THREADS)

# Put the make target on the first line in place of laypnr's stamp, so that the committed copies name no tool.
define retitle
	sed -i -e '1i $(2)' -e '1{/generated-by/d}' $(1)
	@! grep -qi laypnr $(1) || { echo "$(1) still names the router"; exit 1; }
endef

.PHONY: views views-update

# build every view, then check them and the bad copies of the cases
views: $(VIEW_FILES)
	$(CHECK_VIEWS) --sdc $(VIEWS_DIR)/$(DESIGN).func.sdc --lef $(VIEW_LEF) \
	  --liberty $(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
	@mkdir -p $(VIEWS_DIR)/cases
	$(call expect_failure,tests/cases/views_pin_off_edge.edit,\
	  sed -f tests/cases/views_pin_off_edge.edit $(VIEW_LEF) > $(VIEWS_DIR)/cases/pin_off_edge.lef,\
	  $(CHECK_VIEWS) --sdc $(VIEWS_DIR)/$(DESIGN).func.sdc --lef $(VIEWS_DIR)/cases/pin_off_edge.lef \
	    --liberty $(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEWS_DIR)/$(DESIGN)_$(corner).lib),\
	  $(VIEWS_DIR)/cases/pin_off_edge.log)
	$(call expect_failure,tests/cases/views_hold_missing.edit,\
	  sed -f tests/cases/views_hold_missing.edit $(VIEWS_DIR)/$(DESIGN)_SS.lib > $(VIEWS_DIR)/cases/hold_missing.lib,\
	  $(CHECK_VIEWS) --sdc $(VIEWS_DIR)/$(DESIGN).func.sdc --lef $(VIEW_LEF) \
	    --liberty SS=$(VIEWS_DIR)/cases/hold_missing.lib FF=$(VIEWS_DIR)/$(DESIGN)_FF.lib,\
	  $(VIEWS_DIR)/cases/hold_missing.log)
	$(call expect_failure,tests/cases/views_fast_as_slow.edit,\
	  sed -f tests/cases/views_fast_as_slow.edit $(VIEWS_DIR)/$(DESIGN)_SS.lib > $(VIEWS_DIR)/cases/fast_as_slow.lib,\
	  $(CHECK_VIEWS) --sdc $(VIEWS_DIR)/$(DESIGN).func.sdc --lef $(VIEW_LEF) \
	    --liberty SS=$(VIEWS_DIR)/$(DESIGN)_SS.lib FF=$(VIEWS_DIR)/cases/fast_as_slow.lib,\
	  $(VIEWS_DIR)/cases/fast_as_slow.log)
	cmp $(VIEW_LEF) $(VIEWS_COMMITTED)/$(DESIGN).lef
	$(call expect_failure,tests/cases/views_lef_changed.sed,\
	  sed -f tests/cases/views_lef_changed.sed $(VIEW_LEF) > $(VIEWS_DIR)/cases/lef_changed.lef,\
	  cmp $(VIEWS_DIR)/cases/lef_changed.lef $(VIEWS_COMMITTED)/$(DESIGN).lef,\
	  $(VIEWS_DIR)/cases/lef_changed.log)

CHECK_VIEWS = python3 scripts/check_views.py --design $(DESIGN_JSON) --config flow/config.mk \
  --platform $(FLOW_HOME)/platforms/asap7/config.mk --grid flow/pdn.tcl --signoff $(SIGNOFF_CONFIG)

# Copy the checked Liberty into the committed folder, views/ unless the Makefile names another. The whole sign-off
# then holds them to the build. The committed LEF is the abstract that the chip's slot takes, so the built one must
# equal it byte for byte and is never copied over it.
VIEWS_COMMITTED ?= views
views-update: views
	cp $(VIEW_LIBERTY) $(VIEWS_COMMITTED)/

# abstract: outline, pins, supply straps and obstructions
$(VIEW_LEF): $(VIEW_INPUTS)
	@mkdir -p $(VIEWS_DIR)
	$(VIEWS_SESSION) VIEWS_LEF=$(abspath $@) $(VIEWS_ROUTER) $(abspath flow/views/abstract.tcl) > abstract.log 2>&1 \
	  || { tail $(VIEWS_DIR)/abstract.log; exit 1; }
	$(call retitle,$@,# Honshu-SHD abstract$(comma) written by make views)

# timing model and SPEF of one corner, with only that corner's Liberty loaded
$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN).%.spef: $(VIEW_INPUTS)
	@mkdir -p $(VIEWS_DIR)
	$(VIEWS_SESSION) VIEWS_LIBS="$(view_libs_$*)" VIEWS_SDC=$(abspath flow/views/func.sdc) \
	  VIEWS_SPEF=$(abspath $(VIEWS_DIR)/$(DESIGN).$*.spef) VIEWS_LIBERTY=$(abspath $(VIEWS_DIR)/$(DESIGN)_$*.lib) \
	  VIEWS_LIBRARY=$(DESIGN)_$* VIEWS_CELL=$(DESIGN) \
	  $(VIEWS_ROUTER) $(abspath flow/views/corner.tcl) > $*.log 2>&1 || { tail $(VIEWS_DIR)/$*.log; exit 1; }
	$(call retitle,$(VIEWS_DIR)/$(DESIGN)_$*.lib,/* Honshu-SHD at $*$(comma) functional mode (func)$(comma) written by make views */)

# constraints of each mode, resolved at SS on the built tree
$(VIEWS_DIR)/$(DESIGN).%.sdc: $(VIEWS_DIR)/$(DESIGN).SS.spef $(VIEW_INPUTS)
	$(VIEWS_SESSION) VIEWS_LIBS="$(view_libs_SS)" VIEWS_SPEF=$(abspath $<) VIEWS_MODE_SDC=$(abspath constraints/$*.sdc) \
	  VIEWS_OUT=$(abspath $@) $(VIEWS_ROUTER) $(abspath flow/views/mode.tcl) > $*.sdc.log 2>&1 \
	  || { tail $(VIEWS_DIR)/$*.sdc.log; exit 1; }

# routed netlist and GDS, as the final stage wrote them
$(VIEWS_DIR)/$(DESIGN).v: $(BUILD)/final.v
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
$(VIEWS_DIR)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
