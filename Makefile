DESIGN := compounder
RESULTS ?= build
NETLIST ?= $(RESULTS)/synth/$(DESIGN).v
SDC ?= flow/$(DESIGN).sdc
TECH_DIR ?= build/tech
RTL := design.json $(wildcard rtl/*.sv)
TECH_FILES := $(TECH_DIR)/layer_rc.tcl

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all tech synth floorplan place picture check-floorplan test-check-floorplan ci-place FORCE

all: place

# A stage keeps a hash of its inputs, its tool's version and the technology set-up, and runs again
# only when that hash changes. File dates don't count.
define hash_inputs
	@mkdir -p $(@D)
	@{ $(1); sha256sum $(filter-out FORCE,$^) $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef
TECH_SETUP = $(TECH_DIR)/*.lef $(TECH_DIR)/*.lib $(TECH_DIR)/*.tcl $(TECH_DIR)/*.txt

MEASURE = /usr/bin/time -f '%e s %M kB' -o $@.time
REPORT_TIME = echo "$(@D): $$(cat $@.time)"

include tools/flow.mk

tech: $(TECH_DIR)/layer_rc.tcl

build/tech/inputs.sha256: FORCE flow/tech/setup.py
	$(call hash_inputs,python3 --version,)

build/tech/layer_rc.tcl: build/tech/inputs.sha256
	python3 flow/tech/setup.py build/tech

synth: $(NETLIST)

floorplan: $(RESULTS)/floorplan/$(DESIGN).odb

place: $(RESULTS)/place/$(DESIGN).odb picture

# picture of the placed block
picture: $(RESULTS)/place/$(DESIGN).png

$(RESULTS)/place/$(DESIGN).png: $(RESULTS)/place/$(DESIGN).def flow/lib/picture.tcl
	DEF=$< IMAGE=$@ TECH_DIR=$(TECH_DIR) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -no_init -exit flow/lib/picture.tcl > $(@D)/picture.log 2>&1 || { tail $(@D)/picture.log; exit 1; }

# floorplan and scan targets on the placed block
check-floorplan: $(RESULTS)/place/$(DESIGN).def
	python3 flow/check_floorplan.py --settings flow/settings.tcl $<

test-check-floorplan:
	@mkdir -p $(RESULTS)/floorplan
	@if python3 flow/check_floorplan.py --settings flow/settings.tcl \
	    tests/cases/floorplan_breach.def > $(RESULTS)/floorplan/breach.log 2>&1; then \
	  echo "check_floorplan passed a floorplan that breaks its targets"; exit 1; \
	fi
	@grep -q 'orientation' $(RESULTS)/floorplan/breach.log
	@grep -q 'pin side' $(RESULTS)/floorplan/breach.log
	@echo "check_floorplan fails on tests/cases/floorplan_breach.def as expected"

ci-place: $(RESULTS)/place/checks.log check-floorplan test-check-floorplan
