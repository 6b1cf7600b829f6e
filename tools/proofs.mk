# Equivalence proofs of surviving mutants

GATESYN ?= gatesyn
YOSYS   ?= yosys
EQCHECK ?= eqcheck
proof_comma := ,
proof_empty :=
proof_space := $(proof_empty) $(proof_empty)

# The decoder and its clock gate, with the wrapper that holds its inputs to the front end's rules
MUTANT_30_DIR     = $(BUILD)/proofs/mutant_30
MUTANT_30_RTL     = rtl/shd_decoder.sv rtl/shd_clock_gate.sv
MUTANT_30_WRAPPER = tests/cases/mutant_30_wrapper.sv
MUTANT_30_TOP     = mutant_30_wrapper
# Only the clock gate cell is needed from the libraries, and it lies in the plain (not gzipped) SEQ files.
MUTANT_30_SEQ_LIBS = $(filter %.lib,$(SYNTH_LIBS))

# Write $(1)/netlist.v from the RTL copy in $(1)/rtl: the word-level reference as read, with the values that the
# language leaves open fixed, then each word cell mapped to gates. Both sides take the same steps, so that their
# registers pair by name. Index selects ($shiftx) become plain shifts first, because the checker refuses an x in a
# candidate, and their out-of-range x cannot occur here (each index is a store bit, or a store bit times a store's
# width).
define mutant_30_netlist
	$(GATESYN) -e "read_liberty $(MUTANT_30_SEQ_LIBS)" \
	  "read_rtl -top $(MUTANT_30_TOP) -undefined fixed $(addprefix $(1)/,$(MUTANT_30_RTL)) $(abspath $(MUTANT_30_WRAPPER))" \
	  "write_reference -findings $(1)/words.findings $(1)/words.v" > $(1)/reference.log 2>&1 \
	  || { tail $(1)/reference.log; exit 1; }
	$(YOSYS) -q -l $(1)/gates.log -p "read_liberty -lib $(MUTANT_30_SEQ_LIBS); read_verilog -icells $(1)/words.v; \
	  hierarchy -top $(MUTANT_30_TOP); chtype -map \$$shiftx \$$shift; techmap; opt_clean; \
	  write_verilog -noattr -noexpr $(1)/netlist.v" || { tail $(1)/gates.log; exit 1; }
endef

# Compare the netlists of $(2) and $(3) in the real folder $(1), with the inputs one folder below, under each
# wall budget of $(4) in turn until one gives an answer, and require exit $(5). Only exit 2, no answer, moves on
# to the next budget. Registers are free, because the mutated flip-flop takes another value than its partner.
define mutant_30_check
	rm -rf $(1) && mkdir -p $(1)/inputs
	cp $(2)/netlist.v $(1)/inputs/golden.v
	cp $(3)/netlist.v $(1)/inputs/candidate.v
	cd "$$(realpath $(1))" || exit 1; \
	for budget in $(4); do \
	  { echo "input_paths:"; \
	    echo "  - inputs/golden.v"; \
	    echo "  - inputs/candidate.v"; \
	    echo "verilog_design1_top: '$(MUTANT_30_TOP)'"; \
	    echo "verilog_design2_top: '$(MUTANT_30_TOP)'"; \
	    echo "liberty_files: [$(subst $(proof_space),$(proof_comma)$(proof_space),$(strip $(SYNTH_LIBS)))]"; \
	    echo "fine_cells: both"; \
	    echo "registers: free"; \
	    echo "mode: reset"; \
	    echo "reset: {reset: 1}"; \
	    echo "reset_cycles: 2"; \
	    echo "clock: [clk]"; \
	    echo "constants: {scan_en: 0}"; \
	    echo "threads: $(THREADS)"; \
	    echo "budget_wall_s: $$budget"; \
	    echo "report_json: report.json"; \
	    echo "log_file: check.log"; } > job.yaml; \
	  echo "$(1): checking with a budget of $$budget s"; \
	  start=$$(date +%s); \
	  $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"; grep Verdict run.log; \
	  cp run.log run.$$budget.log; \
	  [ $$status -eq 2 ] || break; \
	done; \
	if [ $$status -ne $(5) ]; then echo "$(1): exit $$status, $(5) was required"; exit 1; fi
endef

.PHONY: mutant-30-proof
mutant-30-proof:
	rm -rf $(MUTANT_30_DIR)
	@for side in golden candidate bad_case; do mkdir -p $(MUTANT_30_DIR)/$$side && cp -r rtl $(MUTANT_30_DIR)/$$side/; done
	patch -p1 -s -d $(MUTANT_30_DIR)/candidate < tests/cases/mutant_30.patch
	patch -p1 -s -d $(MUTANT_30_DIR)/bad_case < tests/cases/mutant_30_bad_case.patch
	$(call mutant_30_netlist,$(MUTANT_30_DIR)/golden)
	$(call mutant_30_netlist,$(MUTANT_30_DIR)/candidate)
	$(call mutant_30_netlist,$(MUTANT_30_DIR)/bad_case)
	@echo "mutant-30-proof: the bad case (bit 0 of the staged record) must differ"
	$(call mutant_30_check,$(MUTANT_30_DIR)/check_bad_case,$(MUTANT_30_DIR)/golden,$(MUTANT_30_DIR)/bad_case,1200,1)
	@echo "mutant-30-proof: the mutant (bit 44 of the staged record) must be equivalent"
	$(call mutant_30_check,$(MUTANT_30_DIR)/check,$(MUTANT_30_DIR)/golden,$(MUTANT_30_DIR)/candidate,1200 3600,0)
	@echo "mutant-30-proof: passed"
