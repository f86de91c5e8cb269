LAYPNR := laypnr
GATESYN := gatesyn
THREADS := $(shell sed -n 's/^set thread_count \([0-9][0-9]*\)$$/\1/p' flow/settings.tcl)
LAYOUT = $(MEASURE) $(LAYPNR) -threads $(THREADS) -no_splash -no_init -exit

# synthesis
$(RESULTS)/synth/inputs.sha256: FORCE tools/synth.tcl $(SDC) $(TECH_FILES) $(RTL)
	$(call hash_inputs,$(GATESYN) --version,$(TECH_SETUP))

$(RESULTS)/synth/$(DESIGN).v: $(RESULTS)/synth/inputs.sha256
	$(MEASURE) $(GATESYN) tools/synth.tcl $(@D) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(REPORT_TIME)

# floorplan, power grid and scan flops
FLOORPLAN_SCRIPTS := flow/settings.tcl flow/lib/setup.tcl flow/lib/floorplan.tcl flow/lib/pdn.tcl flow/lib/scan.tcl

$(RESULTS)/floorplan/inputs.sha256: FORCE $(NETLIST) $(SDC) $(TECH_FILES) $(FLOORPLAN_SCRIPTS)
	$(call hash_inputs,$(LAYPNR) --version,$(TECH_SETUP))

$(RESULTS)/floorplan/$(DESIGN).odb: $(RESULTS)/floorplan/inputs.sha256
	NETLIST=$(NETLIST) SDC=$(SDC) TECH_DIR=$(TECH_DIR) STAGE_DIR=$(@D) \
	  $(LAYOUT) -log $(@D)/floorplan.log flow/lib/floorplan.tcl > /dev/null || { tail -20 $(@D)/floorplan.log; exit 1; }
	@$(REPORT_TIME)

# placement
PLACE_SCRIPTS := flow/settings.tcl flow/lib/setup.tcl flow/lib/place.tcl flow/lib/scan.tcl

$(RESULTS)/place/inputs.sha256: FORCE $(RESULTS)/floorplan/$(DESIGN).odb $(SDC) $(TECH_FILES) $(PLACE_SCRIPTS)
	$(call hash_inputs,$(LAYPNR) --version,$(TECH_SETUP))

$(RESULTS)/place/$(DESIGN).odb: $(RESULTS)/place/inputs.sha256
	START_DB=$(RESULTS)/floorplan/$(DESIGN).odb SDC=$(SDC) TECH_DIR=$(TECH_DIR) STAGE_DIR=$(@D) \
	  $(LAYOUT) -log $(@D)/place.log flow/lib/place.tcl > /dev/null || { tail -20 $(@D)/place.log; exit 1; }
	@$(REPORT_TIME)

$(RESULTS)/place/$(DESIGN).def: $(RESULTS)/place/$(DESIGN).odb

# checks on the placed block
$(RESULTS)/place/checks.log: $(RESULTS)/place/$(DESIGN).odb flow/lib/check_place.tcl $(SDC)
	START_DB=$< SDC=$(SDC) TECH_DIR=$(TECH_DIR) STAGE_DIR=$(@D) \
	  $(LAYOUT) -log $@.new flow/lib/check_place.tcl > /dev/null \
	  || { grep -E 'ERROR|FAIL|check:' $@.new | tail -20; exit 1; }
	@mv $@.new $@
	@grep '^check:' $@
