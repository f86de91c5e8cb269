LAYPNR := laypnr
GATESYN := gatesyn
THREADS := $(shell sed -n 's/^set thread_count \([0-9][0-9]*\)$$/\1/p' flow/settings/common.tcl)
LAYOUT_HOOKS := tools/layout_hooks.tcl
LAYOUT = $(MEASURE) env LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYPNR) -threads $(THREADS) -no_splash -no_init -exit

# synthesis
$(RESULTS)/synth/inputs.sha256: FORCE tools/synth.tcl $(SDC) $(TECH_FILES) $(RTL)
	$(call hash_inputs,$(GATESYN) --version,$(TECH_SETUP))

$(RESULTS)/synth/$(DESIGN).v: $(RESULTS)/synth/inputs.sha256
	$(MEASURE) $(GATESYN) tools/synth.tcl $(@D) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(REPORT_TIME)

# floorplan, power grid and scan flops
FLOORPLAN_SCRIPTS := flow/settings/common.tcl flow/settings/floorplan.tcl flow/settings/scan.tcl \
  flow/lib/setup.tcl flow/lib/hooks.tcl $(LAYOUT_HOOKS) flow/lib/floorplan.tcl flow/lib/pdn.tcl flow/lib/scan.tcl

$(RESULTS)/floorplan/inputs.sha256: FORCE $(NETLIST) $(SDC) $(TECH_FILES) $(FLOORPLAN_SCRIPTS)
	$(call hash_inputs,$(LAYPNR) --version,$(TECH_SETUP))

$(RESULTS)/floorplan/$(DESIGN).odb: $(RESULTS)/floorplan/inputs.sha256
	NETLIST=$(NETLIST) SDC=$(SDC) TECH_DIR=$(TECH_DIR) STAGE_DIR=$(@D) \
	  $(LAYOUT) -log $(@D)/floorplan.log flow/lib/floorplan.tcl > /dev/null || { tail -20 $(@D)/floorplan.log; exit 1; }
	@$(REPORT_TIME)

# placement
PLACE_SCRIPTS := flow/settings/common.tcl flow/settings/floorplan.tcl flow/settings/scan.tcl flow/settings/place.tcl \
  flow/lib/setup.tcl flow/lib/hooks.tcl $(LAYOUT_HOOKS) flow/lib/place.tcl flow/lib/scan.tcl

$(RESULTS)/place/inputs.sha256: FORCE $(RESULTS)/floorplan/$(DESIGN).odb $(SDC) $(TECH_FILES) $(PLACE_SCRIPTS)
	$(call hash_inputs,$(LAYPNR) --version,$(TECH_SETUP))

$(RESULTS)/place/$(DESIGN).odb: $(RESULTS)/place/inputs.sha256
	START_DB=$(RESULTS)/floorplan/$(DESIGN).odb SDC=$(SDC) TECH_DIR=$(TECH_DIR) STAGE_DIR=$(@D) \
	  $(LAYOUT) -log $(@D)/place.log flow/lib/place.tcl > /dev/null || { tail -20 $(@D)/place.log; exit 1; }
	@$(REPORT_TIME)

$(RESULTS)/place/$(DESIGN).def: $(RESULTS)/place/$(DESIGN).odb

# checks on the placed block
$(RESULTS)/place/checks.log: $(RESULTS)/place/$(DESIGN).odb flow/lib/check_place.tcl flow/lib/setup.tcl \
  flow/settings/common.tcl $(SDC)
	START_DB=$< SDC=$(SDC) TECH_DIR=$(TECH_DIR) STAGE_DIR=$(@D) \
	  $(LAYOUT) -log $@.new flow/lib/check_place.tcl > /dev/null \
	  || { grep -E 'ERROR|FAIL|check:' $@.new | tail -20; exit 1; }
	@mv $@.new $@
	@grep '^check:' $@

# clock tree
CTS_SCRIPTS := flow/settings/common.tcl flow/settings/scan.tcl flow/settings/clock.tcl flow/settings/repair.tcl \
  flow/lib/corners.tcl flow/lib/hooks.tcl $(LAYOUT_HOOKS) flow/lib/cts.tcl flow/lib/clock_tree.tcl \
  flow/lib/clock_balance.tcl

$(RESULTS)/cts/inputs.sha256: FORCE $(RESULTS)/place/$(DESIGN).odb $(SDC) $(TECH_FILES) $(CTS_SCRIPTS)
	$(call hash_inputs,$(LAYPNR) --version,$(TECH_SETUP))

$(RESULTS)/cts/$(DESIGN).odb: $(RESULTS)/cts/inputs.sha256
	START_DB=$(RESULTS)/place/$(DESIGN).odb SDC=$(SDC) TECH_DIR=$(TECH_DIR) STAGE_DIR=$(@D) \
	  $(LAYOUT) -log $(@D)/cts.log flow/lib/cts.tcl > /dev/null || { tail -20 $(@D)/cts.log; exit 1; }
	@$(REPORT_TIME)

# routing
ROUTE_SCRIPTS := flow/settings/common.tcl flow/settings/scan.tcl flow/settings/clock.tcl flow/settings/repair.tcl flow/settings/route.tcl \
  flow/lib/corners.tcl flow/lib/hooks.tcl $(LAYOUT_HOOKS) flow/lib/route.tcl

$(RESULTS)/route/inputs.sha256: FORCE $(RESULTS)/cts/$(DESIGN).odb $(SDC) $(TECH_FILES) $(ROUTE_SCRIPTS)
	$(call hash_inputs,$(LAYPNR) --version,$(TECH_SETUP))

$(RESULTS)/route/$(DESIGN).odb: $(RESULTS)/route/inputs.sha256
	START_DB=$(RESULTS)/cts/$(DESIGN).odb SDC=$(SDC) TECH_DIR=$(TECH_DIR) STAGE_DIR=$(@D) \
	  $(LAYOUT) -log $(@D)/route.log flow/lib/route.tcl > /dev/null || { tail -20 $(@D)/route.log; exit 1; }
	@$(REPORT_TIME)

# timing eco on the routed block
ECO_SCRIPTS := flow/settings/common.tcl flow/settings/scan.tcl flow/settings/clock.tcl flow/settings/repair.tcl \
  flow/settings/route.tcl flow/settings/eco.tcl flow/lib/corners.tcl flow/lib/hooks.tcl $(LAYOUT_HOOKS) flow/lib/eco.tcl \
  flow/lib/clock_tree.tcl flow/lib/clock_balance.tcl flow/lib/clock_split.tcl \
  flow/lib/extraction.tcl flow/lib/extract.tcl

$(RESULTS)/eco/inputs.sha256: FORCE $(RESULTS)/route/$(DESIGN).odb $(SDC) $(TECH_FILES) $(ECO_SCRIPTS)
	$(call hash_inputs,$(LAYPNR) --version,$(TECH_SETUP))

$(RESULTS)/eco/$(DESIGN).odb: $(RESULTS)/eco/inputs.sha256
	START_DB=$(RESULTS)/route/$(DESIGN).odb SDC=$(SDC) TECH_DIR=$(TECH_DIR) STAGE_DIR=$(@D) \
	  $(LAYOUT) -log $(@D)/eco.log flow/lib/eco.tcl > /dev/null || { tail -20 $(@D)/eco.log; exit 1; }
	@$(REPORT_TIME)

# hand-off views, one session for the abstract, one for each corner and one for each mode's constraints
VIEW_SCRIPTS := flow/settings/common.tcl flow/settings/route.tcl flow/settings/views.tcl flow/lib/views.tcl \
  flow/lib/extraction.tcl flow/lib/extract.tcl

$(RESULTS)/views/inputs.sha256: FORCE $(RESULTS)/eco/$(DESIGN).odb $(SDC) $(TECH_FILES) $(VIEW_SCRIPTS)
	$(call hash_inputs,$(LAYPNR) --version,$(TECH_SETUP))

$(RESULTS)/views/$(DESIGN).lef: $(RESULTS)/views/inputs.sha256
	START_DB=$(RESULTS)/eco/$(DESIGN).odb SDC=$(SDC) TECH_DIR=$(TECH_DIR) STAGE_DIR=$(@D) VIEW=abstract \
	  $(LAYOUT) -log $(@D)/abstract.log flow/lib/views.tcl > /dev/null || { tail -20 $(@D)/abstract.log; exit 1; }
	@$(REPORT_TIME)

# timing views in func
$(RESULTS)/views/$(DESIGN)_%.lib: $(RESULTS)/views/inputs.sha256 $(RESULTS)/views/$(DESIGN)_views.sdc
	START_DB=$(RESULTS)/eco/$(DESIGN).odb SDC=$(RESULTS)/views/$(DESIGN)_views.sdc TECH_DIR=$(TECH_DIR) STAGE_DIR=$(@D) VIEW=$* \
	  SIGNOFF_MODE=func $(LAYOUT) -log $(@D)/$*.log flow/lib/views.tcl > /dev/null || { tail -20 $(@D)/$*.log; exit 1; }
	@$(REPORT_TIME)

# each mode's constraints as read on the slow corner's extraction, which that corner's session writes
$(RESULTS)/views/$(DESIGN)_%.sdc: $(RESULTS)/views/inputs.sha256 $(RESULTS)/views/$(DESIGN)_ss_100C_1v60.lib
	START_DB=$(RESULTS)/eco/$(DESIGN).odb SDC=$(SDC) TECH_DIR=$(TECH_DIR) STAGE_DIR=$(@D) VIEW=$* SIGNOFF_MODE=$* \
	  $(LAYOUT) -log $(@D)/$*.log flow/lib/views.tcl > /dev/null || { tail -20 $(@D)/$*.log; exit 1; }
	@$(REPORT_TIME)

# worst setup paths of one stage as it stands, and the latest path into each register pin of ENDPOINTS; a
# routed stage is timed on PATHS_SPEF, an earlier one on ideal clocks and placement estimates
PATHS_STAGE ?= place
PATHS_SPEF ?=
.PHONY: paths
paths: flow/lib/paths.tcl
	@test -f $(RESULTS)/$(PATHS_STAGE)/$(DESIGN).odb || { echo "paths: no $(RESULTS)/$(PATHS_STAGE)/$(DESIGN).odb"; exit 1; }
	@mkdir -p $(RESULTS)/paths
	START_DB=$(RESULTS)/$(PATHS_STAGE)/$(DESIGN).odb SPEF=$(PATHS_SPEF) ENDPOINTS='$(ENDPOINTS)' SDC=$(SDC) \
	  TECH_DIR=$(TECH_DIR) STAGE_DIR=$(RESULTS)/paths LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	  $(LAYPNR) -threads $(THREADS) -no_splash -no_init -exit -log $(RESULTS)/paths/$(PATHS_STAGE).log flow/lib/paths.tcl \
	  > /dev/null || { tail -20 $(RESULTS)/paths/$(PATHS_STAGE).log; exit 1; }
	@grep -v '^\[' $(RESULTS)/paths/$(PATHS_STAGE).log
