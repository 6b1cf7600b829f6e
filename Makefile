# Honshu-SHD build

DESIGN      := honshu_shd
BUILD       := build/$(DESIGN)
SYNTH_DIR   := $(BUILD)/synth
DESIGN_JSON ?= design.json
THREADS     ?= 8
# Lanes of the back end, passed to synthesis only when set (empty keeps the RTL's 12).
LANES       ?=
# the changed block of release 1.4, revision 3
R3         ?= build/$(DESIGN)_r3
R3_SOURCES  = $(R3)/src
R3_DESIGN   = $(R3)/design.json
R3_PATCHES  = $(sort $(wildcard eco/*.patch))
# Release 1.3's standard-cell power in the power ratio's windows (run record Release 1.3, second build), and the band
# of 1% that release 1.4 holds to
R3_POWER_BASE = --workload 27.233 --idle 2.139 --within 1

include tools/tools.mk
include tools/equivalence.mk
include tools/proofs.mk
include tools/release_1_4.mk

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

# The metal-only revision change and the spare and reserve reports run on a built layout and are no inputs of its
# stages.
LAYOUT_INPUTS = flow/config.mk $(filter-out flow/revision_change.tcl flow/spare_report.tcl flow/reserve_report.tcl,$(wildcard flow/*.tcl)) \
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

# constraints and taps of the placed design at sign-off's early level
early: $(BUILD)/place.def
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place.def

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

# The test command: sign-off of release 1.4's patched sources, then release 1.3's flow through placement and its
# checks. The proof of the synthesized netlist takes most of the time, so it runs beside the other steps. Release
# 1.3's own sources are unchanged since its release, and their sign-off (make ci-sources) left the test command to
# keep it within 20 minutes.
CI_STEPS = r3-ci-sources place place-checks check-floorplan early equivalence
.PHONY: ci ci-sources r3-ci-sources place-checks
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
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci

r3-ci-sources: $(R3_DESIGN)
	signoff run signoff/$(DESIGN)_r3.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_r3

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

# Release 1.3: the hand-off views and their check, the whole sign-off of the final layout, then the project's own
# checks. The sign-off and the own checks both run, and either failure fails the target. Release 1.4's sign-off below
# is the make signoff of the head.
# The sign-off command has a line of its own, without $(MAKE), so that make -n only prints it.
SIGNOFF_ARGS ?= -j 4
-include tools/checks.mk
VIEWS_COMMITTED = views/release_1_3
include tools/views.mk
.PHONY: signoff-1.3
signoff-1.3: $(BUILD)/final.gds $(BUILD)/final.def $(BUILD)/synth.v views
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS); echo $$? > $(BUILD)/signoff.status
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
	python3 scripts/unit_picture.py --spares --width 1400 $(BUILD)/final.def runs/layout_release_1_3.png
	$(CONGESTION_MAP) --work $(BUILD)/congestion $(BUILD)/cts.def runs/layout_congestion.png
	python3 scripts/bus_routes.py $(BUILD)/final.def

# pictures of release 1.4's layout: the whole block with the used spares and their routes, and the change alone
.PHONY: r3-pictures
r3-pictures: $(R3)/final.def $(R3)/final.gds
	python3 scripts/unit_picture.py --spares --used eco/spares_used.tsv --nets $(R3)/spares_used.nets --width 1400 \
	  $(R3)/final.def runs/layout_release_1_4.png
	python3 scripts/unit_picture.py --used eco/spares_used.tsv --nets $(R3)/spares_used.nets --zoom --width 1400 \
	  $(R3)/final.def runs/layout_release_1_4_change.png

# Release 1.4: release 1.3 rebuilt and held to its fingerprint, the change, the changed block's views and their check,
# its whole sign-off, then its own checks. Its LEF must be release 1.3's, byte for byte.
# The sub-make takes the changed block's final files as they are, so its views are written again here after each
# change.
.PHONY: r3-views
r3-views: $(R3)/views.passed
$(R3)/views.passed: $(R3)/final.gds
	rm -rf $(R3)/views
	$(R3_MAKE) VIEWS_COMMITTED=views views
	cmp $(R3)/views/$(DESIGN).lef views/release_1_3/$(DESIGN).lef
	@mkdir -p $(R3)/views/lef_case
	$(call expect_failure,tests/cases/r3_lef_changed.sed,\
	  sed -f tests/cases/r3_lef_changed.sed $(R3)/views/$(DESIGN).lef > $(R3)/views/lef_case/moved.lef,\
	  cmp $(R3)/views/lef_case/moved.lef views/release_1_3/$(DESIGN).lef,\
	  $(R3)/views/lef_case/check.log)
	touch $@

signoff: $(R3)/final.gds $(R3)/final.def r3-synth r3-views
	signoff run signoff/$(DESIGN)_r3.toml $(SIGNOFF_ARGS); echo $$? > $(R3)/signoff.status
	$(MAKE) --no-print-directory r3-own-checks; echo $$? > $(R3)/own_checks.status
	@test "$$(cat $(R3)/signoff.status)" = 0 || { echo "signoff: the sign-off run of release 1.4 failed"; exit 1; }
	@test "$$(cat $(R3)/own_checks.status)" = 0 || { echo "signoff: the own checks of release 1.4 failed"; exit 1; }

# the timing of a changed block, run with BUILD set to its folder
.PHONY: r3-stage-timing
r3-stage-timing:
	$(call time_stage_all,final,extracted)
	$(call eco_paths,slow)
	$(call eco_paths,fast)

# Release 1.4, the changed block: release 1.3's RTL and testbenches with the patches in eco/. Release 1.3's sources
# and stages stay as they are.
ifeq ($(BUILD),build/$(DESIGN))

# Copy the sources and apply the patches. The copy's design file counts from its own folder, for the bench cases,
# and the one beside it from the project's root, for synthesis and sign-off.
.PHONY: r3-sources
r3-sources: $(R3_DESIGN)
$(R3)/sources.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard tb/*.sv) $(DESIGN_JSON) $(R3_PATCHES),)
$(R3_DESIGN): $(R3)/sources.stamp
	rm -rf $(R3_SOURCES) && mkdir -p $(R3_SOURCES)
	cp -r rtl tb $(DESIGN_JSON) $(R3_SOURCES)/
	ln -s $(abspath tests) $(R3_SOURCES)/tests
	for patch in $(R3_PATCHES); do patch -d $(R3_SOURCES) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $(R3_SOURCES)/$(notdir $(DESIGN_JSON)) $(R3_SOURCES) $@

# the patched RTL, synthesized as release 1.3's was: the reference of the ECO's proofs
.PHONY: r3-synth
r3-synth: $(R3_DESIGN)
	$(MAKE) --no-print-directory BUILD=$(R3) DESIGN_JSON=$(R3_DESIGN) synth

# Check the rebuilt base against release 1.3's fingerprint, and stop on a difference.
BASE_FINGERPRINT = eco/release_1_3.fingerprint
.PHONY: fingerprint-check r3-eco r3-timing
fingerprint-check: $(BUILD)/fingerprint.passed
$(BUILD)/fingerprint.stamp: $(BUILD)/final.gds FORCE
	$(call stamp,$(BUILD)/final.def $(BASE_FINGERPRINT) scripts/layout_fingerprint.py,)
$(BUILD)/fingerprint.passed: $(BUILD)/fingerprint.stamp
	python3 scripts/layout_fingerprint.py $(BUILD)/final.def --check $(BASE_FINGERPRINT)
	@mkdir -p $(BUILD)/fingerprint_case
	$(call expect_failure,tests/cases/fingerprint_moved_cell.sed,\
	  sed -f tests/cases/fingerprint_moved_cell.sed $(BUILD)/final.def > $(BUILD)/fingerprint_case/final.def,\
	  python3 scripts/layout_fingerprint.py $(BUILD)/fingerprint_case/final.def --check $(BASE_FINGERPRINT),\
	  $(BUILD)/fingerprint_case/check.log)
	touch $@

# the change on release 1.3's final layout, once its fingerprint has passed, then the views, the GDS and the check
# that the spares taken are the committed list's
ECO_INPUTS = eco/error_flag.tcl eco/eco_routines.tcl flow/eco_query.tcl scripts/eco_splice.py tools/release_1_4.mk
r3-eco: $(R3)/final.gds
$(R3)/eco.stamp: $(BUILD)/final.gds FORCE
	$(call stamp,$(BUILD)/final.def $(BUILD)/final.odb $(ECO_INPUTS),THREADS=$(THREADS))
$(R3)/final.gds: $(R3)/eco.stamp | $(BUILD)/fingerprint.passed
	$(run_error_eco)
	diff -u eco/spares_used.tsv $(R3)/spares_used.tsv || { rm -f $@; echo "release 1.4: the spares taken differ from eco/spares_used.tsv"; exit 1; }
$(R3)/final.def $(R3)/final.odb $(R3)/final.v: $(R3)/final.gds
	@:

# the own proofs of the changed block: its synthesized netlist against its RTL, then its routed netlist against that
.PHONY: r3-equivalence
r3-equivalence: $(R3)/equivalence/synth.passed $(R3)/equivalence/final.passed
$(R3)/equivalence/synth.passed: $(R3)/synth.v
	$(R3_MAKE) $@
$(R3)/equivalence/final.passed: $(R3)/final.v $(R3)/synth.v eco/spares_used.tsv scripts/map_spare_flops.py
	$(run_r3_final_equivalence)

# Time the changed block like a stage, then the paths through the used spares.
R3_MAKE = $(MAKE) --no-print-directory BUILD=$(R3) DESIGN_JSON=$(R3_DESIGN) \
          $(foreach file,synth.v final.odb final.gds final.def final.v,-o $(R3)/$(file))
r3-timing: $(R3)/final.gds
	$(R3_MAKE) r3-stage-timing

endif
