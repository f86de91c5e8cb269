# synthesis of the change's patched copy, with the unchanged script
$(ECO_DIR)/synth/inputs.sha256: FORCE tools/synth.tcl $(SDC) $(TECH_FILES) $(ECO_SRC)/design.json
	$(call hash_inputs,$(GATESYN) --version,$(TECH_SETUP) $(ECO_RTL))

$(ECO_DIR)/synth/$(DESIGN).v: $(ECO_DIR)/synth/inputs.sha256
	python3 -c 'import json; print("\n".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))' > $(@D)/files.txt
	$(MEASURE) $(GATESYN) tools/synth.tcl $(@D) $(@D)/files.txt > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@$(REPORT_TIME)

# the change on the released routed database
# By default the change is placed, repaired and routed in one session, as in release 1.4, and the router may
# move the wires of neighbouring nets. With ECO_ROUTE = held it is placed and repaired off the clock tree's
# wiring on the pin layers, routed in a second session on a DEF in which every other net is held as special
# wiring but for the signal nets that cross new cells on the pin layers, and filled in a third. That stage fails
# if any other net differs from the start DEF.
ECO_ROUTE ?= free
FUNCTIONAL_ECO_SCRIPTS := flow/settings/common.tcl flow/settings/scan.tcl flow/settings/clock.tcl flow/settings/repair.tcl \
  flow/settings/route.tcl flow/settings/eco.tcl flow/lib/corners.tcl flow/lib/hooks.tcl $(LAYOUT_HOOKS) \
  flow/lib/functional_eco.tcl $(if $(filter held,$(ECO_ROUTE)),flow/lib/held_wires.py flow/lib/eco_route.tcl \
  flow/lib/eco_finish.tcl flow/lib/eco_repair.tcl flow/lib/extraction.tcl flow/lib/extract.tcl \
  $(ECO_DIR)/clock_keepout.tcl)

$(ECO_DIR)/eco/inputs.sha256: FORCE $(ECO_DIR)/start.ok $(RESULTS)/eco/$(DESIGN).odb $(ECO_DIR)/cones.tcl \
  $(SDC) $(TECH_FILES) $(FUNCTIONAL_ECO_SCRIPTS)
	$(call hash_inputs,$(LAYPNR) --version; echo routing $(ECO_ROUTE),$(TECH_SETUP))

ifeq ($(ECO_ROUTE),held)
$(ECO_DIR)/eco/$(DESIGN).odb: $(ECO_DIR)/eco/inputs.sha256
	@date +%s > $(@D)/start.time
	CLOCK_KEEPOUT=$(ECO_DIR)/clock_keepout.tcl START_DB=$(RESULTS)/eco/$(DESIGN).odb CONES=$(ECO_DIR)/cones.tcl \
	  SDC=$(SDC) TECH_DIR=$(TECH_DIR) STAGE_DIR=$(@D) \
	  $(LAYOUT) -log $(@D)/eco.log flow/lib/functional_eco.tcl > /dev/null || { tail -20 $(@D)/eco.log; exit 1; }
	sed -n 's/^added //p' $(@D)/change_placed.txt | tail -n +2 > $(@D)/new_cells.txt
	python3 flow/lib/held_wires.py hold $(@D)/placed.def $(@D)/route_nets.txt $(TECH_LEF) $(@D)/held.def \
	  --free-cells $(@D)/new_cells.txt --cell-lef $(TECH_DIR)/sky130_fd_sc_hd.lef --freed $(@D)/freed_nets.txt \
	  --macro-lef $(TECH_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
	HELD_DEF=$(@D)/held.def TECH_DIR=$(TECH_DIR) STAGE_DIR=$(@D) \
	  $(LAYOUT) -log $(@D)/route.log flow/lib/eco_route.tcl > /dev/null || { tail -20 $(@D)/route.log; exit 1; }
	python3 flow/lib/held_wires.py splice $(@D)/placed.def $(@D)/routed.def $(@D)/spliced.def
	ROUTED_DEF=$(@D)/spliced.def TECH_DIR=$(TECH_DIR) STAGE_DIR=$(@D) \
	  $(LAYOUT) -log $(@D)/finish.log flow/lib/eco_finish.tcl > /dev/null || { tail -20 $(@D)/finish.log; exit 1; }
	cat $(@D)/route_nets.txt $(@D)/freed_nets.txt > $(@D)/rerouted_nets.txt
	python3 flow/lib/held_wires.py compare $(RESULTS)/eco/$(DESIGN).def $(@D)/$(DESIGN).def $(@D)/rerouted_nets.txt \
	  $(@D)/removed_nets.txt
	rm -rf $(@D)/repair
	CLOCK_KEEPOUT=$(ECO_DIR)/clock_keepout.tcl START_DB=$(@D)/$(DESIGN).odb CHANGE=$(@D)/change.txt SDC=$(SDC) \
	  TECH_DIR=$(TECH_DIR) STAGE_DIR=$(@D)/repair \
	  $(LAYOUT) -log $(@D)/repair.log flow/lib/eco_repair.tcl > /dev/null || { tail -20 $(@D)/repair.log; exit 1; }
	if grep -qx changed $(@D)/repair/repair.txt; then \
	  python3 flow/lib/held_wires.py hold $(@D)/repair/placed.def $(@D)/repair/route_nets.txt $(TECH_LEF) \
	    $(@D)/repair/held.def --free-cells $(@D)/repair/new_cells.txt --cell-lef $(TECH_DIR)/sky130_fd_sc_hd.lef \
	    --freed $(@D)/repair/freed_nets.txt --macro-lef $(TECH_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	  && HELD_DEF=$(@D)/repair/held.def TECH_DIR=$(TECH_DIR) STAGE_DIR=$(@D)/repair \
	    $(LAYOUT) -log $(@D)/repair/route.log flow/lib/eco_route.tcl > /dev/null \
	  && python3 flow/lib/held_wires.py splice $(@D)/repair/placed.def $(@D)/repair/routed.def $(@D)/repair/spliced.def \
	  && ROUTED_DEF=$(@D)/repair/spliced.def TECH_DIR=$(TECH_DIR) STAGE_DIR=$(@D)/repair \
	    $(LAYOUT) -log $(@D)/repair/finish.log flow/lib/eco_finish.tcl > /dev/null \
	  && cp $(@D)/repair/$(DESIGN).odb $(@D)/repair/$(DESIGN).def $(@D)/repair/$(DESIGN).v $(@D)/repair/change.txt $(@D) \
	  && cat $(@D)/repair/route_nets.txt $(@D)/repair/freed_nets.txt >> $(@D)/rerouted_nets.txt \
	  && python3 flow/lib/held_wires.py compare $(RESULTS)/eco/$(DESIGN).def $(@D)/$(DESIGN).def \
	    $(@D)/rerouted_nets.txt $(@D)/removed_nets.txt \
	  || { tail -20 $(@D)/repair/*.log; exit 1; }; \
	else \
	  echo "$(@D): repair after routing: $$(cat $(@D)/repair/repair.txt)"; \
	fi
	@echo "$(@D): $$(( $$(date +%s) - $$(cat $(@D)/start.time) )) s"
else
$(ECO_DIR)/eco/$(DESIGN).odb: $(ECO_DIR)/eco/inputs.sha256
	START_DB=$(RESULTS)/eco/$(DESIGN).odb CONES=$(ECO_DIR)/cones.tcl SDC=$(SDC) TECH_DIR=$(TECH_DIR) STAGE_DIR=$(@D) \
	  $(LAYOUT) -log $(@D)/eco.log flow/lib/functional_eco.tcl > /dev/null || { tail -20 $(@D)/eco.log; exit 1; }
	@$(REPORT_TIME)
endif
