# Revision change trial

# Revision 3 is a change of metal and vias on the final layout: the RTL with eco/revision_03.patch in a copy of the
# sources, synthesized as the reference of the proof, and flow/revision_change.tcl on a copy of the final DEF. None
# of it is an input of the main flow's stages.
REVISION_BUILD   = build/$(DESIGN)_revision
REVISION_SOURCES = $(REVISION_BUILD)/src
REVISION_DESIGN  = $(REVISION_BUILD)/design.json
REVISION_PATCH   = eco/revision_03.patch
REVISION_CONFIG  = signoff/$(DESIGN)_revision_03.toml
REVISION_SIGNOFF = build/signoff/revision_03
REVISION_FROM    := $(DESIGN_JSON)
REVISION_ORFS    = $(ORFS) WORK_HOME=$(abspath $(REVISION_BUILD)/orfs)
REVISION_RESULTS = $(REVISION_BUILD)/orfs/results/asap7/$(DESIGN)/base

# the low byte of IDENTIFIER in a copy of shd_regs.sv, as 0xNN
revision_of = $$(sed -n "s/.*IDENTIFIER *= *32'h[0-9a-fA-F_]*\([0-9a-fA-F][0-9a-fA-F]\);.*/0x\1/p" $(1))

.PHONY: revision-trial revision-sources revision-synth revision-layout revision-gds revision-signoff
revision-trial: revision-signoff

# Copy the sources and apply the patch. The copy's own design file counts from its folder, for the bench data, and
# the one beside it from the project's root, for synthesis and sign-off. The copy takes the project's design file as
# it was when make read this file, because the synthesis rule below sets DESIGN_JSON for its prerequisites too.
revision-sources:
	rm -rf $(REVISION_SOURCES) && mkdir -p $(REVISION_SOURCES)
	cp -r rtl tb $(REVISION_FROM) $(REVISION_SOURCES)/
	ln -s $(abspath tests) $(REVISION_SOURCES)/tests
	patch -d $(REVISION_SOURCES) -p1 --no-backup-if-mismatch < $(REVISION_PATCH)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  $(REVISION_SOURCES)/$(notdir $(REVISION_FROM)) $(REVISION_SOURCES) $(REVISION_DESIGN)
	@echo "revision-sources: revision $(call revision_of,rtl/shd_regs.sv) patched to $(call revision_of,$(REVISION_SOURCES)/rtl/shd_regs.sv)"

# Synthesize the patched RTL as the main flow does, as the reference of the proof.
revision-synth: $(REVISION_BUILD)/synth.v
$(REVISION_BUILD)/synth.v: DESIGN_JSON = $(REVISION_DESIGN)
$(REVISION_BUILD)/synth.v: SYNTH_DIR = $(REVISION_BUILD)/synth
$(REVISION_BUILD)/synth.v: revision-sources
	$(run_synthesis)

# Route the changed bits on a copy of the final DEF, in a flow folder of its own. The rerouted nets are kept on M2
# and M3, so that the change needs new masks for M1 to M3 and their vias only.
revision-layout: revision-synth
	@test -f $(BUILD)/final.def || { echo "revision-layout: no $(BUILD)/final.def"; exit 1; }
	@grep -q "spare_revision_" $(BUILD)/final.def || { echo "revision-layout: $(BUILD)/final.def has no spare ties"; exit 1; }
	@mkdir -p $(REVISION_RESULTS)
	cp $(BUILD)/final.def $(REVISION_BUILD)/start.def
	REVISION=$(call revision_of,$(REVISION_SOURCES)/rtl/shd_regs.sv) REVISION_CURRENT=$(call revision_of,rtl/shd_regs.sv) \
	  REVISION_INPUT=$(abspath $(REVISION_BUILD)/start.def) REVISION_DEF=$(abspath $(REVISION_BUILD)/final.def) \
	  REVISION_ODB=$(abspath $(REVISION_BUILD)/final.odb) REVISION_LAYERS=M2-M3 \
	  $(REVISION_ORFS) run RUN_SCRIPT=$(abspath flow/revision_change.tcl) RUN_LOG_NAME_STEM=revision_change \
	  > $(REVISION_BUILD)/revision_change.log 2>&1 || { tail -30 $(REVISION_BUILD)/revision_change.log; exit 1; }
	@grep -h "FLW-01\(08\|10\|11\|12\|16\|17\)\|revision_splice:\|DRT-0199" $(REVISION_BUILD)/revision_change.log

# Stream the GDS with the flow's KLayout merge. Its technology file finds the LEFs relative to the results folder,
# so the DEF is copied there first: streamed from elsewhere, the signal vias go missing with warnings only.
revision-gds: revision-layout
	cp $(REVISION_BUILD)/final.def $(REVISION_RESULTS)/6_final.def
	$(REVISION_ORFS) do-gds > $(REVISION_BUILD)/final.gds.log 2>&1 || { tail -30 $(REVISION_BUILD)/final.gds.log; exit 1; }
	@! grep -i "warning.*via" $(REVISION_BUILD)/final.gds.log || { echo "revision-gds: vias lost in the merge"; exit 1; }
	cp $(REVISION_RESULTS)/6_final.gds $(REVISION_BUILD)/final.gds

# Run the frozen and equivalence checks, which must both pass in a partial sign-off.
revision-signoff: revision-gds
	signoff run $(REVISION_CONFIG) --only frozen,equiv -j $(THREADS) --out $(REVISION_SIGNOFF) \
	  > $(REVISION_BUILD)/signoff.log 2>&1; tail -20 $(REVISION_BUILD)/signoff.log
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); checks = report["checks"]; \
	  status = {name: checks.get(name, {}).get("status", "not run") for name in ("frozen", "equiv")}; \
	  print("revision-trial: verdict", report["verdict"], " ".join(f"{name} {value}" for name, value in status.items())); \
	  sys.exit(0 if report["verdict"] == "PARTIAL" and set(status.values()) == {"pass"} else 1)' \
	  $(REVISION_SIGNOFF)/report.json
