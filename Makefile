# Honshu-SHD build

DESIGN      := honshu_shd
BUILD       := build/$(DESIGN)
SYNTH_DIR   := $(BUILD)/synth
DESIGN_JSON ?= design.json
THREADS     ?= 8
# Lanes of the back end, passed to synthesis only when set (empty keeps the RTL's 12).
LANES       ?=
SIGNOFF_CONFIG ?= signoff/$(DESIGN)_1200.toml

include tools/tools.mk
include tools/equivalence.mk
include tools/proofs.mk

.PHONY: all synth floorplan place equivalence early check-floorplan clean FORCE
all: place check-floorplan equivalence

# RTL files and include folders, as the design description lists them
design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' \
                $(DESIGN_JSON) $(1) 2>/dev/null)
RTL_FILES    = $(call design_list,files)
RTL_INCLUDES = $(call design_list,inc)

# Rewrite a stage's stamp only when the content of its inputs or its settings change, so that a stage is redone
# only then.
define stamp
	@mkdir -p $(dir $@)
	@test -n "$(strip $(1))" || { echo "$@: no inputs"; exit 1; }
	@{ sha256sum $(1) || exit 1; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# The spare and reserve reports run on a built layout and are no inputs of its stages.
LAYOUT_INPUTS = flow/config.mk $(filter-out flow/spare_report.tcl flow/reserve_report.tcl,$(wildcard flow/*.tcl)) \
                $(wildcard constraints/*.sdc) tools/tools.mk

# synthesis
synth: $(BUILD)/synth.v
$(BUILD)/synth.stamp: FORCE
	$(if $(RTL_FILES),,$(error $(DESIGN_JSON) lists no RTL files))
	$(call stamp,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(wildcard constraints/*.sdc),LANES=$(LANES) INC=$(RTL_INCLUDES))
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(run_synthesis)

# floorplan, SRAMs, taps, grid and scan flip-flops
floorplan: $(BUILD)/floorplan.def
$(BUILD)/floorplan.stamp: $(BUILD)/synth.v FORCE
	$(call stamp,$(BUILD)/synth.v $(LAYOUT_INPUTS),THREADS=$(THREADS))
$(BUILD)/floorplan.def: $(BUILD)/floorplan.stamp
	$(run_floorplan)

# placement through detailed placement, with scan chains
place: $(BUILD)/place.def
$(BUILD)/place.stamp: $(BUILD)/floorplan.def FORCE
	$(call stamp,$(BUILD)/floorplan.def $(LAYOUT_INPUTS),THREADS=$(THREADS))
$(BUILD)/place.def: $(BUILD)/place.stamp
	$(run_place)

# the synthesized netlist against the RTL, then the placed netlist against the synthesized one
equivalence: $(BUILD)/equivalence/synth.passed $(BUILD)/equivalence/place.passed
$(BUILD)/equivalence/synth.stamp: $(BUILD)/synth.v FORCE
	$(call stamp,$(BUILD)/synth.v $(SYNTH_DIR)/words.v tools/equivalence.mk,THREADS=$(THREADS))
$(BUILD)/equivalence/synth.passed: $(BUILD)/equivalence/synth.stamp
	$(run_synth_equivalence)
$(BUILD)/equivalence/place.stamp: $(BUILD)/place.def FORCE
	$(call stamp,$(BUILD)/synth.v $(BUILD)/place.v tools/equivalence.mk scripts/drop_spare_flops.py,THREADS=$(THREADS))
$(BUILD)/equivalence/place.passed: $(BUILD)/equivalence/place.stamp $(BUILD)/equivalence/synth.passed
	$(run_place_equivalence)

# setup slack at SS by class of path: the placed design, or the final one with extracted wires behind its tree
.PHONY: path-classes path-classes-final
path-classes: $(BUILD)/place.def
	$(call path_classes,place,placement,0)
path-classes-final: $(BUILD)/final.def
	$(call path_classes,final,extracted,1)

# constraints and taps of the placed design at sign-off's early level
early: $(BUILD)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def

# floorplan rules on the placed design, then on each of its bad cases (floorplan_*.sed), which must fail
check-floorplan: $(BUILD)/place.def
	python3 scripts/check_floorplan.py $(BUILD)/place.def flow/config.mk
	@for case in tests/cases/floorplan_*.sed; do \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  sed -f $$case $(BUILD)/place.def > $(BUILD)/bad_case.def; \
	  if python3 scripts/check_floorplan.py $(BUILD)/bad_case.def flow/config.mk > $(BUILD)/bad_case.log 2>&1; then \
	    echo "FAIL: $$case passed the floorplan check"; exit 1; \
	  elif grep -q -- "$$expected" $(BUILD)/bad_case.log; then \
	    echo "ok: $$case fails with '$$expected'"; \
	  else \
	    echo "FAIL: $$case did not fail with '$$expected'"; cat $(BUILD)/bad_case.log; exit 1; \
	  fi; \
	done

clean:
	rm -rf $(BUILD)

FORCE:

include tools/ci.mk

# constraints, placement legality and supplies of the placed design
place-checks: $(BUILD)/place_checks.passed
$(BUILD)/place_checks.passed: $(BUILD)/place.def $(wildcard constraints/*.sdc) flow/place_checks.tcl $(wildcard tests/cases/place_checks_*)
	$(run_place_checks)

# The test command: sign-off of the sources, then the flow through placement and its checks. The proof of the
# synthesized netlist takes most of the time, so it runs beside the other steps.
CI_STEPS = ci-sources place place-checks check-floorplan early equivalence
.PHONY: ci ci-sources place-checks
ci:
	@passed=0; failed=0; \
	echo "ci: synth"; \
	$(MAKE) --no-print-directory synth || { echo "0 passed, 1 failed"; exit 1; }; \
	echo "ci: proving the synthesized netlist in the background"; \
	$(MAKE) --no-print-directory -o $(BUILD)/synth.stamp -o $(BUILD)/synth.v $(BUILD)/equivalence/synth.passed > $(BUILD)/ci_equivalence.log 2>&1 & proof=$$!; \
	for step in $(CI_STEPS); do \
	  if [ $$step = equivalence ]; then \
	    echo "ci: waiting for the synthesized netlist's proof"; \
	    wait $$proof || { cat $(BUILD)/ci_equivalence.log; failed=$$((failed + 1)); echo "ci: equivalence FAILED"; break; }; \
	    cat $(BUILD)/ci_equivalence.log; \
	  fi; \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; break; fi; \
	done; \
	wait; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -eq $(words $(CI_STEPS))

ci-sources:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci

# clock tree, with the port budgets read again from the built tree before timing repair
.PHONY: cts route eco final signoff
cts: $(BUILD)/cts.def
$(BUILD)/cts.stamp: $(BUILD)/place.def FORCE
	$(call stamp,$(BUILD)/place.def $(LAYOUT_INPUTS),THREADS=$(THREADS))
$(BUILD)/cts.def: $(BUILD)/cts.stamp
	$(run_cts)

# global route, judged for congestion, then detailed route on M1 to M7
route: $(BUILD)/route.def
$(BUILD)/route.stamp: $(BUILD)/cts.def FORCE
	$(call stamp,$(BUILD)/cts.def $(LAYOUT_INPUTS),THREADS=$(THREADS))
$(BUILD)/route.def: $(BUILD)/route.stamp
	$(run_route)

# repair of the last violations on the routed database
eco: $(BUILD)/eco.def
$(BUILD)/eco.stamp: $(BUILD)/route.def FORCE
	$(call stamp,$(BUILD)/route.def $(LAYOUT_INPUTS) tools/eco.tcl,THREADS=$(THREADS))
$(BUILD)/eco.def: $(BUILD)/eco.stamp
	$(run_eco)

# fill, final views and the merged GDS
final: $(BUILD)/final.gds
$(BUILD)/final.stamp: $(BUILD)/eco.def FORCE
	$(call stamp,$(BUILD)/eco.def $(LAYOUT_INPUTS),THREADS=$(THREADS))
$(BUILD)/final.gds: $(BUILD)/final.stamp
	$(run_final)
# The empty recipe makes make read their dates again once the GDS stage has run, so that the views that read the
# final database are written again after a new layout.
$(BUILD)/final.def $(BUILD)/final.odb $(BUILD)/final.v: $(BUILD)/final.gds
	@:

# The hand-off views and their check, the whole sign-off of the final layout, then the project's own checks. The
# sign-off and the own checks both run, and either failure fails the target.
# The sign-off command has a line of its own, without $(MAKE), so that make -n only prints it.
SIGNOFF_ARGS ?= -j 4
-include tools/checks.mk
include tools/views.mk
signoff: $(BUILD)/final.gds $(BUILD)/final.def $(BUILD)/synth.v views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS); echo $$? > $(BUILD)/signoff.status
	$(MAKE) --no-print-directory own-checks; echo $$? > $(BUILD)/own_checks.status
	@test "$$(cat $(BUILD)/signoff.status)" = 0 || { echo "signoff: the sign-off run failed"; exit 1; }
	@test "$$(cat $(BUILD)/own_checks.status)" = 0 || \
	  { echo "signoff: the own checks failed, or tools/checks.mk gives no own-checks target"; exit 1; }

# the routed netlist against the RTL, through the synthesized one
equivalence-final: $(BUILD)/equivalence/final.passed
$(BUILD)/equivalence/final.passed: $(BUILD)/final.v $(BUILD)/equivalence/synth.passed
	$(run_final_equivalence)

# layout pictures for the run records: cells by unit on the final DEF (a second copy with the spares marked), and
# the congestion map of the clock-tree DEF
.PHONY: pictures
pictures:
	python3 scripts/unit_picture.py $(BUILD)/final.def runs/layout_units.png
	python3 scripts/unit_picture.py --spares --width 1400 $(BUILD)/final.def runs/layout_release_2_0.png
	$(CONGESTION_MAP) --work $(BUILD)/congestion $(BUILD)/cts.def runs/layout_congestion.png
	python3 scripts/bus_routes.py $(BUILD)/final.def
