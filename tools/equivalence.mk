# Equivalence proofs on eqcheck

# eqcheck, in two proofs with registers paired by name. The synthesized netlist is proved against
# the word-level RTL as synthesis read it, then the placed netlist against the synthesized one.
EQCHECK ?= eqcheck
EQ_DIR   = $(BUILD)/equivalence

# Scan outputs come off both sides, and scan_en is held low: the chains are not part of the function.
drop_scan_out = perl -0pe 's/,\s*scan_out\)/)/; s/output \[15:0\] scan_out;/wire [15:0] scan_out;/; s/\n\s*wire \[15:0\] scan_out;(?=\n\s*wire \[15:0\] scan_out;)//'

# Prove $(1)/inputs/golden.v against $(1)/inputs/candidate.v, with extra job lines $(2), under each wall budget
# of $(3) in turn (3600 s by default) until one gives an answer. Only exit 2, no answer, moves on to the next budget.
define prove
	cd "$$(realpath $(1))" || exit 1; \
	for budget in $(or $(3),3600); do \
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
	    echo "budget_wall_s: $$budget"; \
	    echo "report_json: report.json"; \
	    echo "log_file: check.log"; } > job.yaml; \
	  echo "$(1): proving with a budget of $$budget s"; \
	  $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; grep Verdict run.log; \
	  [ $$status -eq 2 ] || break; \
	  cp run.log run.$$budget.log; \
	done; \
	if [ $$status -ne 0 ]; then echo "$(1): exit $$status, not proved"; exit 1; fi
endef

# eqcheck's direct search works on undecided compare points until about 60% of budget_wall_s is spent, and only
# then climbs the synthesis stages. It never decides the 16 bits of u_basis.p10_stage3 (the xy_stage2 * z_stage2
# product), which the climb proves in about three minutes, so the wall time follows the budget. A budget of 1200 s
# ends the proof in about 15 minutes, and 3600 s follows where it gives no answer.
define run_synth_equivalence
	rm -rf $(EQ_DIR)/synth $@ && mkdir -p $(EQ_DIR)/synth/inputs
	$(drop_scan_out) $(SYNTH_DIR)/words.v > $(EQ_DIR)/synth/inputs/golden.v
	$(drop_scan_out) $(BUILD)/synth.v > $(EQ_DIR)/synth/inputs/candidate.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/synth/inputs/stages
	$(call prove,$(EQ_DIR)/synth,"coarse_cells: words" "hints: ['inputs/stages']",1200 3600)
	touch $@
endef

define run_place_equivalence
	rm -rf $(EQ_DIR)/place $@ && mkdir -p $(EQ_DIR)/place/inputs
	$(drop_scan_out) $(BUILD)/synth.v > $(EQ_DIR)/place/inputs/golden.v
	$(drop_scan_out) $(BUILD)/place.v > $(EQ_DIR)/place/with_spares.v
	python3 scripts/drop_spare_flops.py $(EQ_DIR)/place/with_spares.v $(EQ_DIR)/place/inputs/candidate.v
	$(call prove,$(EQ_DIR)/place,)
	$(call place_bad_case,tests/cases/place_equivalence_extra_flop.edit)
	touch $@
endef
comma := ,
empty :=
space := $(empty) $(empty)

# The routed netlist against the synthesized one; with the proof of synthesis this ties it to the RTL.
# A flip-flop of the placed netlist that is no spare must fail the proof for want of a partner.
define place_bad_case
	rm -rf $(EQ_DIR)/place_case && mkdir -p $(EQ_DIR)/place_case/inputs
	cp $(EQ_DIR)/place/inputs/golden.v $(EQ_DIR)/place_case/inputs/golden.v
	sed -f $(1) $(EQ_DIR)/place/with_spares.v > $(EQ_DIR)/place_case/with_spares.v
	python3 scripts/drop_spare_flops.py $(EQ_DIR)/place_case/with_spares.v $(EQ_DIR)/place_case/inputs/candidate.v
	@expected=$$(sed -n 's/^# expect: //p' $(1)); \
	if ( $(call prove,$(EQ_DIR)/place_case,) ) > $(EQ_DIR)/place_case/prove.log 2>&1; then \
	  echo "FAIL: $(1) passed the proof"; exit 1; \
	elif grep -q -- "$$expected" $(EQ_DIR)/place_case/run.log; then \
	  echo "ok: $(1) fails the proof with '$$expected'"; \
	else \
	  echo "FAIL: $(1) did not fail with '$$expected'"; tail -5 $(EQ_DIR)/place_case/run.log; exit 1; \
	fi
endef

define run_final_equivalence
	rm -rf $(EQ_DIR)/final && mkdir -p $(EQ_DIR)/final/inputs
	$(drop_scan_out) $(BUILD)/synth.v > $(EQ_DIR)/final/inputs/golden.v
	$(drop_scan_out) $(BUILD)/final.v > $(EQ_DIR)/final/with_spares.v
	python3 scripts/drop_spare_flops.py $(EQ_DIR)/final/with_spares.v $(EQ_DIR)/final/inputs/candidate.v
	$(call prove,$(EQ_DIR)/final,)
	touch $@
endef
