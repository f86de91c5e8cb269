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
.PHONY: cts route eco final gds views signoff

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

# clock tree, routing and the eco on the routed block
cts: $(RESULTS)/cts/$(DESIGN).odb

route: $(RESULTS)/route/$(DESIGN).odb

eco: $(RESULTS)/eco/$(DESIGN).odb

$(RESULTS)/eco/$(DESIGN).def $(RESULTS)/eco/$(DESIGN).v: $(RESULTS)/eco/$(DESIGN).odb

# GDS with the drawn cells and macros, and its picture
PYTHON_EXE ?= python3
KLAYOUT_VERSION = $(PYTHON_EXE) -c 'import klayout; print("klayout", klayout.__version__)'

gds: $(RESULTS)/final/$(DESIGN).gds

final: gds $(RESULTS)/final/$(DESIGN).png

$(RESULTS)/final/inputs.sha256: FORCE $(RESULTS)/eco/$(DESIGN).def flow/lib/gds.py flow/settings.tcl
	$(call hash_inputs,$(KLAYOUT_VERSION),$(TECH_DIR)/*.lef)

$(RESULTS)/final/$(DESIGN).gds: $(RESULTS)/final/inputs.sha256
	$(MEASURE) $(PYTHON_EXE) flow/lib/gds.py merge --settings flow/settings.tcl --tech-dir $(TECH_DIR) \
	  --def $(RESULTS)/eco/$(DESIGN).def --out $@ > $(@D)/gds.log 2>&1 || { tail $(@D)/gds.log; exit 1; }
	@$(REPORT_TIME)

$(RESULTS)/final/$(DESIGN).png: $(RESULTS)/final/$(DESIGN).gds flow/lib/gds.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/lib/gds.py picture --gds $< \
	  --layers $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp --out $@ > $(@D)/picture.log 2>&1 \
	  || { tail $(@D)/picture.log; exit 1; }

# hand-off views: abstract, netlist, constraints, and timing and parasitics at each corner
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

views: $(RESULTS)/final/$(DESIGN).gds $(RESULTS)/views/$(DESIGN).lef \
  $(patsubst %,$(RESULTS)/views/$(DESIGN)_%.lib,$(VIEW_CORNERS))

# A timing view counts the driving cell of each port into its arcs, so the views are written without them.
$(RESULTS)/views/$(DESIGN)_views.sdc: $(SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# the whole flow, then sign-off
signoff: final views
	signoff run signoff/$(DESIGN).toml
