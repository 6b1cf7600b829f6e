# Own checks

CHECKS_DIR     = $(BUILD)/checks
CHECKS_THREADS ?= 4
POPPY          ?= poppy
LAYPNR         ?= /usr/local/bin/laypnr

# Netlist runs are four-state from all-X, with the kit's cell models and no timing checks.
CHECKS_SIM   = $(POPPY) sim -nospecify --threads $(CHECKS_THREADS) -f {files} --top {top} {plusargs}
CHECKS_TIMER = $(LAYPNR) -exit -no_init -threads $(CHECKS_THREADS) {script}

# The checks read the routed views once they exist, else the placed ones. Only views without a stage rule are
# prerequisites, so that no check starts a stage of the flow.
ROUTED        = $(and $(wildcard $(BUILD)/final.v),$(wildcard $(BUILD)/final.odb))
LAYOUT_NET    = $(if $(ROUTED),$(BUILD)/final.v,$(BUILD)/place.v)
LAYOUT_DB     = $(if $(ROUTED),$(BUILD)/final.odb,$(BUILD)/place.odb)
ROUTED_FLAG   = $(if $(ROUTED),--routed)
CLOCK_DB      = $(firstword $(wildcard $(BUILD)/final.odb $(BUILD)/cts.odb) $(BUILD)/cts.odb)
CLOCK_ROUTED  = $(if $(filter %final.odb,$(CLOCK_DB)),--routed)
RESET_NETLISTS ?= $(SYNTH_DIR)/synth.v $(BUILD)/final.v
unstaged       = $(filter-out $(BUILD)/final.%,$(1))

.PHONY: own-checks scan-check reset-check power-ratio vt-mix clock-report spare-report
own-checks: scan-check reset-check vt-mix clock-report power-ratio spare-report bench-cases

# Run a check on a bad copy of its input, which must fail with the message that the case names.
# $(1) case, $(2) command that writes the bad copy, $(3) check command, $(4) log
define expect_failure
	@expected=$$(sed -n 's/^# expect: //p' $(1)); \
	test -n "$$expected" || { echo "FAIL: $(1) names no expected message"; exit 1; }; \
	$(2) || { echo "FAIL: $(1) could not be applied"; exit 1; }; \
	if $(3) > $(4) 2>&1; then \
	  echo "FAIL: $(1) passed the check"; exit 1; \
	elif grep -q -- "$$expected" $(4); then \
	  echo "ok: $(1) fails with '$$expected'"; \
	else \
	  echo "FAIL: $(1) did not fail with '$$expected'"; tail -20 $(4); exit 1; \
	fi
endef

# scan shift through every chain
SCAN_CHECK = python3 scripts/scan_check.py --simulate "$(CHECKS_SIM)"
scan-check: $(call unstaged,$(LAYOUT_NET))
	$(SCAN_CHECK) --work $(CHECKS_DIR)/scan $(LAYOUT_NET)
	@mkdir -p $(CHECKS_DIR)/scan_case
	$(call expect_failure,tests/cases/scan_enable_tied.edit,\
	  sed -f tests/cases/scan_enable_tied.edit $(LAYOUT_NET) > $(CHECKS_DIR)/scan_case/netlist.v,\
	  $(SCAN_CHECK) --work $(CHECKS_DIR)/scan_case $(CHECKS_DIR)/scan_case/netlist.v,\
	  $(CHECKS_DIR)/scan_case/check.log)

# outputs known after reset from all-X
RESET_BENCH ?= tb/reset_xcheck_tb.sv
RESET_CHECK = python3 scripts/reset_check.py --simulate "$(CHECKS_SIM)" --bench $(RESET_BENCH)
reset-check: $(call unstaged,$(RESET_NETLISTS))
	$(RESET_CHECK) --work $(CHECKS_DIR)/reset $(RESET_NETLISTS)
	@mkdir -p $(CHECKS_DIR)/reset_case
	$(call expect_failure,tests/cases/reset_open_output.edit,\
	  sed -f tests/cases/reset_open_output.edit $(firstword $(RESET_NETLISTS)) > $(CHECKS_DIR)/reset_case/synth.v,\
	  $(RESET_CHECK) --work $(CHECKS_DIR)/reset_case $(CHECKS_DIR)/reset_case/synth.v,\
	  $(CHECKS_DIR)/reset_case/check.log)
	@mkdir -p $(CHECKS_DIR)/reset_flag_case
	$(call expect_failure,tests/cases/reset_flag_unreset.edit,\
	  sed -f tests/cases/reset_flag_unreset.edit $(firstword $(RESET_NETLISTS)) > $(CHECKS_DIR)/reset_flag_case/synth.v,\
	  $(RESET_CHECK) --work $(CHECKS_DIR)/reset_flag_case $(CHECKS_DIR)/reset_flag_case/synth.v,\
	  $(CHECKS_DIR)/reset_flag_case/check.log)

# idle against workload standard-cell power at TT
POWER_RATIO = python3 scripts/power_ratio.py --simulate "$(CHECKS_SIM)" --timer "$(CHECKS_TIMER)" $(ROUTED_FLAG)
power-ratio: $(call unstaged,$(LAYOUT_NET) $(LAYOUT_DB))
	$(POWER_RATIO) --work $(CHECKS_DIR)/power --netlist $(LAYOUT_NET) --design $(LAYOUT_DB)
	@mkdir -p $(CHECKS_DIR)/power_case
	$(call expect_failure,tests/cases/power_gates_open.edit,\
	  sed -f tests/cases/power_gates_open.edit $(LAYOUT_NET) > $(CHECKS_DIR)/power_case/netlist.v,\
	  $(POWER_RATIO) --work $(CHECKS_DIR)/power_case --netlist $(CHECKS_DIR)/power_case/netlist.v --design $(LAYOUT_DB),\
	  $(CHECKS_DIR)/power_case/check.log)

# standard-cell power of the sustained workload window by unit, from the power check's activity and parasitics
UNIT_POWER_DEF = $(if $(ROUTED),$(BUILD)/final.def,$(BUILD)/place.def)
.PHONY: unit-power
unit-power: $(call unstaged,$(LAYOUT_DB))
	python3 scripts/unit_power.py --def $(UNIT_POWER_DEF) --design $(LAYOUT_DB) \
	  --spef $(CHECKS_DIR)/power/extracted.spef --vcd $(CHECKS_DIR)/power/workload_pins.vcd \
	  --timer "$(CHECKS_TIMER)" --work $(CHECKS_DIR)/unit_power --title "sustained workload window"

# clock power, leakage and share of the spare cells in the workload and idle windows, from the power check's
# activity and parasitics
SPARE_POWER = python3 scripts/spare_power.py --spef $(CHECKS_DIR)/power/extracted.spef \
  --workload-vcd $(CHECKS_DIR)/power/workload_pins.vcd --idle-vcd $(CHECKS_DIR)/power/idle_pins.vcd \
  --timer "$(CHECKS_TIMER)"
.PHONY: spare-power
spare-power: $(call unstaged,$(LAYOUT_DB) $(UNIT_POWER_DEF))
	$(SPARE_POWER) --work $(CHECKS_DIR)/spare_power --design $(LAYOUT_DB)
	@mkdir -p $(CHECKS_DIR)/spare_power/case
	$(call expect_failure,tests/cases/spare_power_renamed.edit,\
	  sed -f tests/cases/spare_power_renamed.edit $(UNIT_POWER_DEF) > $(CHECKS_DIR)/spare_power/case/design.def,\
	  $(SPARE_POWER) --work $(CHECKS_DIR)/spare_power/case --design $(CHECKS_DIR)/spare_power/case/design.def,\
	  $(CHECKS_DIR)/spare_power/case/check.log)

# slack kept for spare fixes, at SS on the routed layout, and once more with every requirement raised until it fails
RESERVE_REPORT = RESERVE_LIBS="$(STAGE_LIBS_slow)" RESERVE_DESIGN=$(abspath $(BUILD)/final.odb) \
  RESERVE_MODE_SDC=$(abspath constraints/func.sdc) RESERVE_SDC=$(abspath constraints/reserve.sdc) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LAYER_PARASITICS_FILE=$(abspath flow/setrc.tcl) \
  $(LAYPNR) -exit -no_init -threads $(CHECKS_THREADS) $(abspath flow/reserve_report.tcl)
.PHONY: reserve-report
reserve-report: $(call unstaged,$(BUILD)/final.odb)
	@mkdir -p $(CHECKS_DIR)/reserve $(CHECKS_DIR)/reserve_case
	RESERVE_WORK=$(abspath $(CHECKS_DIR)/reserve) $(RESERVE_REPORT) > $(CHECKS_DIR)/reserve/report.log 2>&1; status=$$?; \
	  grep "reserve report" $(CHECKS_DIR)/reserve/report.log; exit $$status
	$(call expect_failure,tests/cases/reserve_raised.env,\
	  true,\
	  env $$(grep -v '^#' tests/cases/reserve_raised.env) RESERVE_WORK=$(abspath $(CHECKS_DIR)/reserve_case) $(RESERVE_REPORT),\
	  $(CHECKS_DIR)/reserve_case/check.log)

# threshold voltage mix
vt-mix: $(call unstaged,$(LAYOUT_NET))
	python3 scripts/vt_mix.py $(LAYOUT_NET)
	@mkdir -p $(CHECKS_DIR)/vt_case
	$(call expect_failure,tests/cases/vt_mix_slvt.edit,\
	  sed -f tests/cases/vt_mix_slvt.edit $(LAYOUT_NET) > $(CHECKS_DIR)/vt_case/netlist.v,\
	  python3 scripts/vt_mix.py $(CHECKS_DIR)/vt_case/netlist.v,\
	  $(CHECKS_DIR)/vt_case/check.log)

# clock arrival at SS and FF, and the placed utilization
CLOCK_PLACED ?= $(BUILD)/place.odb
CLOCK_REPORT = python3 scripts/clock_report.py --timer "$(CHECKS_TIMER)" --placed $(CLOCK_PLACED)
clock-report: $(call unstaged,$(CLOCK_DB) $(CLOCK_PLACED))
	$(CLOCK_REPORT) --work $(CHECKS_DIR)/clock --design $(CLOCK_DB) $(CLOCK_ROUTED)
	@mkdir -p $(CHECKS_DIR)/clock_case
	$(call expect_failure,tests/cases/clock_flop_on_port.tcl,\
	  CASE_INPUT=$(abspath $(CLOCK_DB)) CASE_OUTPUT=$(abspath $(CHECKS_DIR)/clock_case/design.odb) \
	  $(LAYPNR) -exit -no_init -threads $(CHECKS_THREADS) tests/cases/clock_flop_on_port.tcl > $(CHECKS_DIR)/clock_case/edit.log 2>&1,\
	  $(CLOCK_REPORT) --work $(CHECKS_DIR)/clock_case --design $(CHECKS_DIR)/clock_case/design.odb $(CLOCK_ROUTED),\
	  $(CHECKS_DIR)/clock_case/check.log)

# spare modules: cells, places, clock roots, chains, ties and the revision's spare ties
spare_setting = $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk)
SPARE_REPORT_SCRIPT ?= flow/spare_report.tcl
SPARE_USED ?=
SPARE_CASES ?=
SPARE_REPORT = SPARE_FLOW_DIR=$(abspath flow) $(if $(SPARE_USED),SPARE_USED=$(abspath $(SPARE_USED))) \
  $(foreach name,SPARE_VT SPARE_HCLK_FLOPS SPARE_REACH SPARE_TIE_REACH SPARE_TIE_FANOUT SPARE_MAX_AREA_PCT SPARE_CONTROL SPARE_CONTROL_EXCLUDE,$(name)="$(call spare_setting,$(name))") \
  $(LAYPNR) -exit -no_init -threads $(CHECKS_THREADS) $(abspath $(SPARE_REPORT_SCRIPT))

# Write a bad copy of the layout with case $(1) and run the spare report on it, which must fail.
define spare_case
	$(call expect_failure,tests/cases/$(1).tcl,\
	  mkdir -p $(CHECKS_DIR)/$(1) && CASE_INPUT=$(abspath $(LAYOUT_DB)) CASE_OUTPUT=$(abspath $(CHECKS_DIR)/$(1)/design.odb) \
	  $(LAYPNR) -exit -no_init -threads $(CHECKS_THREADS) tests/cases/$(1).tcl > $(CHECKS_DIR)/$(1)/edit.log 2>&1,\
	  SPARE_DESIGN=$(abspath $(CHECKS_DIR)/$(1)/design.odb) $(SPARE_REPORT),\
	  $(CHECKS_DIR)/$(1)/check.log)
endef

# The last two cases need a routed layout.
spare-report: $(call unstaged,$(LAYOUT_DB))
	@mkdir -p $(CHECKS_DIR)
	SPARE_DESIGN=$(abspath $(LAYOUT_DB)) $(SPARE_REPORT) > $(CHECKS_DIR)/spare_report.log 2>&1; status=$$?; \
	  grep "spare report" $(CHECKS_DIR)/spare_report.log; exit $$status
	$(call spare_case,spare_flop_gated)
	$(call spare_case,spare_pair_reversed)
	$(call spare_case,spare_flop_first)
	$(call spare_case,spare_flop_rvt)
	$(call spare_case,spare_tie_overloaded)
	$(if $(ROUTED),$(call spare_case,spare_flop_free),@echo "spare report: spare_flop_free not run, the layout is not routed")
	$(if $(ROUTED),$(call spare_case,spare_tie_unrouted),@echo "spare report: spare_tie_unrouted not run, the layout is not routed")
	$(if $(word 1,$(SPARE_CASES)),$(call spare_case,$(word 1,$(SPARE_CASES))))
	$(if $(word 2,$(SPARE_CASES)),$(call spare_case,$(word 2,$(SPARE_CASES))))

# congestion map of the clock-tree stage, from a global route of the router's own
CONGESTION_MAP = python3 scripts/congestion_map.py --router "$(LAYPNR) -exit -no_init -threads $(THREADS) {script}"

# testbench bad cases: each edits a copy of the RTL and must fail its run with the message it names
CELL_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
                asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
.PHONY: bench-cases
bench-cases:
	python3 scripts/bench_cases.py --work $(CHECKS_DIR)/bench_cases --models $(CELL_MODELS) \
	  --simulate "$(POPPY) sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) {start} -f {files} --top {top} {plusargs}" \
	  --zero-start "--x-initial 0" tests/cases/bench_*.edit
