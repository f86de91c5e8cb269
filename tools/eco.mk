# synthesis of the change's patched copy, with the unchanged script
$(ECO_DIR)/synth/inputs.sha256: FORCE tools/synth.tcl $(SDC) $(TECH_FILES) $(ECO_SRC)/design.json
	$(call hash_inputs,$(GATESYN) --version,$(TECH_SETUP) $(ECO_RTL))

$(ECO_DIR)/synth/$(DESIGN).v: $(ECO_DIR)/synth/inputs.sha256
	python3 -c 'import json; print("\n".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))' > $(@D)/files.txt
	$(MEASURE) $(GATESYN) tools/synth.tcl $(@D) $(@D)/files.txt > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@$(REPORT_TIME)

# the change on release 1.3's routed database
FUNCTIONAL_ECO_SCRIPTS := flow/settings/common.tcl flow/settings/scan.tcl flow/settings/clock.tcl flow/settings/repair.tcl \
  flow/settings/route.tcl flow/settings/eco.tcl flow/lib/corners.tcl flow/lib/hooks.tcl $(LAYOUT_HOOKS) \
  flow/lib/functional_eco.tcl

$(ECO_DIR)/eco/inputs.sha256: FORCE $(ECO_DIR)/start.ok $(RESULTS)/eco/$(DESIGN).odb $(ECO_DIR)/cones.tcl $(SDC) \
  $(TECH_FILES) $(FUNCTIONAL_ECO_SCRIPTS)
	$(call hash_inputs,$(LAYPNR) --version,$(TECH_SETUP))

$(ECO_DIR)/eco/$(DESIGN).odb: $(ECO_DIR)/eco/inputs.sha256
	START_DB=$(RESULTS)/eco/$(DESIGN).odb CONES=$(ECO_DIR)/cones.tcl SDC=$(SDC) TECH_DIR=$(TECH_DIR) STAGE_DIR=$(@D) \
	  $(LAYOUT) -log $(@D)/eco.log flow/lib/functional_eco.tcl > /dev/null || { tail -20 $(@D)/eco.log; exit 1; }
	@$(REPORT_TIME)
