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

$(RESULTS)/place/$(DESIGN).png: $(RESULTS)/place/$(DESIGN).def flow/lib/picture.tcl flow/settings/common.tcl \
  flow/settings/floorplan.tcl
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
	@grep -q 'pin order: vox_data\[1\] of the voxel group is not north of vox_data\[0\]' $(RESULTS)/floorplan/breach.log
	@echo "check_floorplan fails on tests/cases/floorplan_breach.def as expected"

ci-place: $(RESULTS)/place/checks.log check-floorplan test-check-floorplan

# tracks over the global route's reserve, by tile
.PHONY: congestion-map test-congestion-map
congestion-map: $(RESULTS)/route/$(DESIGN).def
	python3 flow/congestion_map.py $(RESULTS)/route/congestion.rpt $<

test-congestion-map:
	@mkdir -p $(RESULTS)/route
	@if python3 flow/congestion_map.py tests/cases/congestion_unparsed.rpt tests/cases/floorplan_breach.def \
	    > $(RESULTS)/route/congestion_case.log 2>&1; then \
	  echo "congestion_map read a report with an entry it cannot parse"; exit 1; \
	fi
	@grep -q 'congestion_unparsed.rpt:7: unparsed comment' $(RESULTS)/route/congestion_case.log
	@echo "congestion_map fails on tests/cases/congestion_unparsed.rpt as expected"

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
	@$(MAKE) --no-print-directory clock-tree-picture CLOCK_LAYOUT=$(RESULTS)/eco/$(DESIGN).def

$(RESULTS)/final/inputs.sha256: FORCE $(RESULTS)/eco/$(DESIGN).def flow/lib/gds.py flow/settings/common.tcl
	$(call hash_inputs,$(KLAYOUT_VERSION),$(TECH_DIR)/*.lef)

$(RESULTS)/final/$(DESIGN).gds: $(RESULTS)/final/inputs.sha256
	$(MEASURE) $(PYTHON_EXE) flow/lib/gds.py merge --settings flow/settings/common.tcl --tech-dir $(TECH_DIR) \
	  --def $(RESULTS)/eco/$(DESIGN).def --out $@ > $(@D)/gds.log 2>&1 || { tail $(@D)/gds.log; exit 1; }
	@$(REPORT_TIME)

$(RESULTS)/final/$(DESIGN).png: $(RESULTS)/final/$(DESIGN).gds flow/lib/gds.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/lib/gds.py picture --gds $< \
	  --layers $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp --out $@ > $(@D)/picture.log 2>&1 \
	  || { tail $(@D)/picture.log; exit 1; }

# hand-off views: abstract, netlist, the constraints of each mode, timing and parasitics at each corner,
# and the flow's technology set-up
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
VIEW_TECH := dont_use.txt clock_cells.txt hold_cells.txt antenna_cells.txt layer_rc.tcl layer_rc_corners.tcl \
  cut_resistance.tcl sky130_fd_sc_hd.lef sky130_sram_2kbyte_1rw1r_32x512_8.lef \
  sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

views: $(RESULTS)/final/$(DESIGN).gds $(RESULTS)/views/$(DESIGN).lef $(RESULTS)/views/$(DESIGN).v \
  $(patsubst %,$(RESULTS)/views/$(DESIGN)_%.lib,$(VIEW_CORNERS)) \
  $(patsubst %,$(RESULTS)/views/$(DESIGN)_%.spef,$(VIEW_CORNERS)) \
  $(patsubst %,$(RESULTS)/views/$(DESIGN)_%.sdc,$(VIEW_MODES)) \
  $(addprefix $(RESULTS)/views/,$(VIEW_TECH))
	@ls -l $(RESULTS)/views

# A timing view counts the driving cell of each port into its arcs, so the views are written without them.
$(RESULTS)/views/$(DESIGN)_views.sdc: $(SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# the abstract's session writes the netlist, and each corner's session its parasitics
$(RESULTS)/views/$(DESIGN).v: $(RESULTS)/views/$(DESIGN).lef
$(patsubst %,$(RESULTS)/views/$(DESIGN)_%.spef,$(VIEW_CORNERS)): $(RESULTS)/views/$(DESIGN)_%.spef: \
  $(RESULTS)/views/$(DESIGN)_%.lib

# the technology set-up that the flow ran with, as setup.py wrote it
$(addprefix $(RESULTS)/views/,$(VIEW_TECH)): $(RESULTS)/views/%: $(TECH_DIR)/layer_rc.tcl
	@mkdir -p $(@D)
	cp $(TECH_DIR)/$* $@

# Sign-off: the whole flow, then sign-off and the project's own checks on the layout and extraction that
# sign-off judged. Every step runs whatever the others gave; the target fails if any failed.
# 'make signoff-checks' runs the own checks alone on the last sign-off run's results.
SIGNOFF_CHECKS := check-scan-shift check-xprop check-clocks check-layer-rc check-stage-margins check-views
# The run renews runs/signoff.csv, the figures that sign-off's record check holds later runs to, for committing
# with the run's record.
SIGNOFF_ARGS ?= --record

# An engineering change on a released routed block (Specification, Engineering changes) is made with
# ECO_NAME set to its folder under eco/, which holds its patches, its register list and the digest of the
# start DEF. Its patches apply to a copy of the sources, the copy is synthesised by the unchanged script, and
# the changed registers' cones go into the released routed database, which the scripts above rebuild. The
# ECO stops unless that database is the release's own, by the digest of its DEF. Without ECO_NAME, the
# targets below are the block's own.
ECO_NAME ?=

# $(1) is run, or skip for the own checks alone
define signoff_and_checks
	@mkdir -p $(RESULTS)/signoff; summary=""; failed=0; passed=0; \
	if [ "$(1)" = run ]; then \
	  signoff run signoff/$(SIGNOFF_CONFIG).toml $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_LOG); status=$${PIPESTATUS[0]}; \
	  verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_LOG) | tail -1); \
	  if [ $$status -eq 0 ] && [[ "$$verdict" == "SIGNOFF PASS "* ]]; then \
	    summary+="signoff: pass ($$verdict)"$$'\n'; passed=$$((passed + 1)); \
	  else \
	    summary+="signoff: fail (exit $$status, $${verdict:-no verdict}; $(SIGNOFF_LOG))"$$'\n'; failed=$$((failed + 1)); \
	  fi; \
	else \
	  summary+="signoff: not run, the checks read $(SIGNOFF_OUT)"$$'\n'; \
	fi; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "== $$check"; \
	  if $(CHECK_MAKE) $$check; then \
	    summary+="$$check: pass"$$'\n'; passed=$$((passed + 1)); \
	  else \
	    summary+="$$check: fail"$$'\n'; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "== summary"; printf '%s' "$$summary"; \
	echo "$(SIGNOFF_CONFIG) sign-off and own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

ifeq ($(ECO_NAME),)
SIGNOFF_CONFIG := $(DESIGN)
SIGNOFF_LOG = $(RESULTS)/signoff/$(SIGNOFF_CONFIG).log
SIGNOFF_OUT = $(RESULTS)/signoff/$(SIGNOFF_CONFIG)
SIGNOFF_SPEF = $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef
# Through a variable, so that 'make -n signoff' runs no check and no sign-off.
CHECK_MAKE = $(MAKE) --no-print-directory SIGNOFF_DIR=$(SIGNOFF_OUT) ROUTED_SPEF=$(SIGNOFF_SPEF) \
  CLOCK_SPEF=$(SIGNOFF_SPEF) CLOCK_POWER_SPEF=$(SIGNOFF_OUT)/parasitics/tt_025C_1v80.spef \
  CLOCK_FAST_SPEF=$(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef CLOCK_ACTIVITY=$(SIGNOFF_OUT)/activity/activity.tcl

.PHONY: signoff-checks
signoff: final views
	$(call signoff_and_checks,run)

signoff-checks:
	$(call signoff_and_checks,skip)
else
ECO_DIR := $(RESULTS)/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_RTL = $(wildcard $(ECO_SRC)/rtl/*.sv)
SRAM_LIB := $(TECH_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
CELL_SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
# the start database and the change's outputs, which the flow above must not remake on its own account
ECO_OLD_FILES := $(RESULTS)/eco/$(DESIGN).odb $(RESULTS)/eco/$(DESIGN).def $(ECO_DIR)/eco/$(DESIGN).odb \
  $(ECO_DIR)/eco/$(DESIGN).def $(ECO_DIR)/eco/$(DESIGN).v

.PHONY: eco-source eco-synth eco-start functional-eco eco-final eco-views eco-picture

eco-source: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: design.json $(RTL) $(wildcard tb/*.sv tb/models/*.v model/*.py checks/*.sv) $(ECO_PATCHES) \
  eco/apply_patch.py
	python3 eco/apply_patch.py eco/$(ECO_NAME) $(ECO_SRC)

eco-synth: $(ECO_DIR)/synth/$(DESIGN).v

eco-start: $(ECO_DIR)/start.ok

$(ECO_DIR)/start.ok: $(RESULTS)/eco/$(DESIGN).def eco/$(ECO_NAME)/start.sha256
	@mkdir -p $(@D)
	sha256sum --check eco/$(ECO_NAME)/start.sha256 > $@.new || { cat $@.new; exit 1; }
	@cat $@.new
	@mv $@.new $@

$(ECO_DIR)/cones.tcl: $(ECO_DIR)/synth/$(DESIGN).v $(NETLIST) eco/$(ECO_NAME)/registers.txt flow/lib/eco_cones.py
	python3 flow/lib/eco_cones.py --netlist $< --old-netlist $(NETLIST) --liberty $(CELL_SLOW_LIB) \
	  --liberty $(SRAM_LIB) --registers eco/$(ECO_NAME)/registers.txt --boundary '*u_cell' --out $@ > $(@D)/cones.log \
	  || { cat $(@D)/cones.log; exit 1; }
	@cat $(@D)/cones.log

# the clock tree's wiring on the pin layers, which the new cells keep off
TECH_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

$(ECO_DIR)/clock_keepout.tcl: $(RESULTS)/eco/$(DESIGN).def flow/lib/held_wires.py
	@mkdir -p $(@D)
	python3 flow/lib/held_wires.py keepout $< $(TECH_LEF) $@

functional-eco: $(ECO_DIR)/eco/$(DESIGN).odb

$(ECO_DIR)/eco/$(DESIGN).def $(ECO_DIR)/eco/$(DESIGN).v: $(ECO_DIR)/eco/$(DESIGN).odb

include tools/eco.mk

# GDS, picture and hand-off views of the changed block, by the release's own rules in its folder
ECO_MAKE = $(MAKE) --no-print-directory RESULTS=$(ECO_DIR) $(addprefix -o ,$(ECO_OLD_FILES))

eco-final: $(ECO_DIR)/eco/$(DESIGN).odb
	$(ECO_MAKE) $(ECO_DIR)/final/$(DESIGN).gds $(ECO_DIR)/final/$(DESIGN).png
	$(ECO_MAKE) clock-tree-picture CLOCK_LAYOUT=$(ECO_DIR)/eco/$(DESIGN).def

eco-views: $(ECO_DIR)/eco/$(DESIGN).odb
	$(ECO_MAKE) views

# the whole flow, the change, then sign-off and the project's own checks on the changed layout; the change has
# no stages of its own to hold to sign-off's slack
SIGNOFF_CONFIG := $(DESIGN)_$(ECO_NAME)
SIGNOFF_CHECKS := $(filter-out check-stage-margins,$(SIGNOFF_CHECKS))
SIGNOFF_LOG = $(RESULTS)/signoff/$(SIGNOFF_CONFIG).log
SIGNOFF_OUT = $(RESULTS)/signoff/$(SIGNOFF_CONFIG)
SIGNOFF_SPEF = $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef
# The own checks read the changed block in its folder, with the patched RTL and xprop bench. Its layer
# capacitance is held to the estimate of release 1.3's global routes, which the change left in place.
# Through a variable, so that 'make -n signoff' runs no check and no sign-off.
CHECK_MAKE = $(ECO_MAKE) SIGNOFF_DIR=$(SIGNOFF_OUT) ROUTED_SPEF=$(SIGNOFF_SPEF) CLOCK_SPEF=$(SIGNOFF_SPEF) \
  CLOCK_POWER_SPEF=$(SIGNOFF_OUT)/parasitics/tt_025C_1v80.spef CLOCK_FAST_SPEF=$(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef \
  CLOCK_ACTIVITY=$(SIGNOFF_OUT)/activity/activity.tcl \
  XPROP_DESIGN=$(ECO_SRC)/design.json XPROP_BENCH=$(ECO_SRC)/checks/xprop.sv \
  ESTIMATE_SPEF=$(RESULTS)/route/estimate_slow.spef ESTIMATE_GUIDES=$(RESULTS)/route/estimate.guide


# The release's testbench and model as they stand, on the RTL with the change's RTL patch alone, through
# sign-off's bench check under a generated copy of the change's configuration. The runs are expected to fail
# only where the interface changed; this prints each run's result and fails only when the bench did not run.
ECO_LOCKED := $(ECO_DIR)/locked-bench
.PHONY: eco-locked-bench
eco-locked-bench: $(ECO_SRC)/design.json
	rm -rf $(ECO_LOCKED)
	mkdir -p $(ECO_LOCKED)/patches
	cp eco/$(ECO_NAME)/rtl.patch $(ECO_LOCKED)/patches/
	python3 eco/apply_patch.py $(ECO_LOCKED)/patches $(ECO_LOCKED)/src
	sed -e '0,/^name = /s|^name = .*|name = "$(SIGNOFF_CONFIG)_locked_bench"|' -e 's|$(ECO_SRC)/|$(ECO_LOCKED)/src/|g' \
	  signoff/$(SIGNOFF_CONFIG).toml > $(ECO_LOCKED)/config.toml
	grep -q '^design = "$(ECO_LOCKED)/src/design.json"' $(ECO_LOCKED)/config.toml
	signoff run $(ECO_LOCKED)/config.toml --only bench --out $(ECO_LOCKED)/signoff > $(ECO_LOCKED)/signoff.log 2>&1; \
	  grep -E '^(PASS|FAIL|ERROR) +bench|^SIGNOFF' $(ECO_LOCKED)/signoff.log
	python3 -c 'import json, sys; items = json.load(open("$(ECO_LOCKED)/signoff/report.json"))["checks"]["bench"]["items"]; \
	  runs = [item for item in items if item["name"].startswith("run/")]; \
	  [print(item["name"], item["status"], item["text"][:200]) for item in runs]; \
	  sys.exit(0 if runs else "eco-locked-bench: the bench ran no test")'

# Mutants of the change's new logic (tests/cases/$(ECO_NAME)_mutants), each through sign-off's bench check on
# a patched copy of its own. Fails when one survives or a bench does not run.
.PHONY: eco-mutants
eco-mutants: $(ECO_SRC)/design.json eco/run_mutants.py
	python3 eco/run_mutants.py --mutants tests/cases/$(ECO_NAME)_mutants --change eco/$(ECO_NAME) \
	  --config signoff/$(SIGNOFF_CONFIG).toml --eco-src $(ECO_SRC) --out $(ECO_DIR)/mutants --jobs 4

# Report of the change's paths on the last sign-off run's extraction: setup at ss and hold at ff through the
# added cells, from and into the added flops, beside the block's worst. No bound of its own; it fails only when
# it cannot run.
.PHONY: eco-new-paths
eco-new-paths: checks/new_paths.tcl $(SDC) $(TECH_FILES)
	@mkdir -p $(ECO_DIR)/checks
	@for corner in ss:ss_100C_1v60 ff:ff_n40C_1v95; do \
	  CORNER=$${corner%%:*} DEF=$(ECO_DIR)/eco/$(DESIGN).def SPEF=$(SIGNOFF_OUT)/parasitics/$${corner#*:}.spef \
	    CHANGE=$(ECO_DIR)/eco/change.txt SDC=$(SDC) TECH_DIR=$(TECH_DIR) \
	    openroad -no_splash -no_init -exit checks/new_paths.tcl > $(ECO_DIR)/checks/new_paths_$${corner%%:*}.log 2>&1 \
	    || { tail -5 $(ECO_DIR)/checks/new_paths_$${corner%%:*}.log; exit 1; }; \
	  grep -q '^new_paths: done' $(ECO_DIR)/checks/new_paths_$${corner%%:*}.log || exit 1; \
	  sed -n '/^paths, /,/^Startpoint/p' $(ECO_DIR)/checks/new_paths_$${corner%%:*}.log | grep -v '^Startpoint'; \
	done

.PHONY: signoff-checks
signoff: eco-final eco-views
	$(call signoff_and_checks,run)

signoff-checks:
	$(call signoff_and_checks,skip)
endif

# own checks beside sign-off
include tools/checks.mk

.PHONY: checks test-checks check-clocks test-check-clocks check-views test-check-views check-layer-rc \
  test-check-layer-rc check-stage-margins test-check-stage-margins

checks: check-scan-shift check-xprop check-clocks check-views check-layer-rc check-stage-margins
test-checks: test-check-scan-shift test-check-xprop test-check-clocks test-check-views test-check-layer-rc \
  test-check-stage-margins test-congestion-map

CLOCK_LAYOUT ?= $(firstword $(wildcard $(RESULTS)/final/$(DESIGN).def $(RESULTS)/eco/$(DESIGN).def \
  $(RESULTS)/route/$(DESIGN).def $(RESULTS)/cts/$(DESIGN).def))
ROUTED_LAYOUT ?= $(firstword $(wildcard $(RESULTS)/final/$(DESIGN).def $(RESULTS)/eco/$(DESIGN).def \
  $(RESULTS)/route/$(DESIGN).def))
ROUTED_STAGE := $(notdir $(patsubst %/,%,$(dir $(ROUTED_LAYOUT))))
SIGNOFF_DIR := $(RESULTS)/signoff/$(DESIGN)
# sign-off's slow-corner parasitics once a whole run has written them, else the routed layout's own
# extraction with the same rules
ROUTED_SPEF ?= $(or $(wildcard $(SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef),$(RESULTS)/checks/layer_rc/$(ROUTED_STAGE)_max.spef)
# a layout with a tree but no routing is timed on placement estimates
CLOCK_SPEF ?= $(if $(filter $(ROUTED_LAYOUT),$(CLOCK_LAYOUT)),$(ROUTED_SPEF))
# Clock power takes sign-off's typical-corner parasitics and workload activity once a whole run has written
# them for the routed layout, else placement estimates and the clocks' own activity.
CLOCK_POWER_SPEF ?= $(if $(filter $(ROUTED_LAYOUT),$(CLOCK_LAYOUT)),$(wildcard $(SIGNOFF_DIR)/parasitics/tt_025C_1v80.spef))
CLOCK_ACTIVITY ?= $(if $(filter $(ROUTED_LAYOUT),$(CLOCK_LAYOUT)),$(wildcard $(SIGNOFF_DIR)/activity/activity.tcl))
# the crossing at ff, on sign-off's fast-corner extraction only
CLOCK_FAST_SPEF ?= $(if $(filter $(ROUTED_LAYOUT),$(CLOCK_LAYOUT)),$(wildcard $(SIGNOFF_DIR)/parasitics/ff_n40C_1v95.spef))

$(RESULTS)/checks/layer_rc/%_max.spef: $(RESULTS)/%/$(DESIGN).def $(RESULTS)/%/$(DESIGN).odb checks/layer_rc.py
	python3 checks/layer_rc.py $< $@ --extract max

# clock trees
check-clocks: checks/clock_report.tcl checks/clock_tree.tcl $(SDC) $(TECH_FILES) $(CLOCK_SPEF) $(CLOCK_POWER_SPEF) \
  $(CLOCK_FAST_SPEF) $(CLOCK_ACTIVITY)
	@test -n "$(CLOCK_LAYOUT)" || { echo "check-clocks: no layout with a clock tree in $(RESULTS)"; exit 1; }
	@mkdir -p $(RESULTS)/checks/clock
	DEF=$(CLOCK_LAYOUT) SPEF=$(CLOCK_SPEF) POWER_SPEF=$(CLOCK_POWER_SPEF) FAST_SPEF=$(CLOCK_FAST_SPEF) \
	  ACTIVITY=$(CLOCK_ACTIVITY) SDC=$(SDC) TECH_DIR=$(TECH_DIR) \
	  openroad -no_splash -no_init -exit checks/clock_report.tcl > $(RESULTS)/checks/clock/report.log 2>&1; \
	  status=$$?; sed -n '/^clock  *kind/,$$p' $(RESULTS)/checks/clock/report.log | grep -v '^\[' ; exit $$status

# Picture of the core clock tree over the floorplan, from the latest layout with a tree. It is drawn anew on
# every call and, like check-clocks, never builds a layout stage. 'make final' draws it from the ECO layout.
.PHONY: clock-tree-picture
clock-tree-picture: checks/clock_tree_picture.tcl checks/clock_tree.tcl checks/clock_tree_picture.py $(SDC) $(TECH_FILES)
	@test -n "$(CLOCK_LAYOUT)" || { echo "clock-tree-picture: no layout with a clock tree in $(RESULTS)"; exit 1; }
	@mkdir -p $(RESULTS)/checks/clock
	DEF=$(CLOCK_LAYOUT) SDC=$(SDC) TECH_DIR=$(TECH_DIR) GEOMETRY=$(RESULTS)/checks/clock/clock-tree.txt \
	  openroad -no_splash -no_init -exit checks/clock_tree_picture.tcl > $(RESULTS)/checks/clock/clock-tree.log 2>&1 \
	  || { tail $(RESULTS)/checks/clock/clock-tree.log; exit 1; }
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) checks/clock_tree_picture.py $(RESULTS)/checks/clock/clock-tree.txt \
	  $(RESULTS)/checks/clock/clock-tree.png --title "core clock tree of $(CLOCK_LAYOUT)" \
	  >> $(RESULTS)/checks/clock/clock-tree.log 2>&1 || { tail $(RESULTS)/checks/clock/clock-tree.log; exit 1; }
	@grep '^clock_tree_picture:' $(RESULTS)/checks/clock/clock-tree.log

test-check-clocks: $(TECH_FILES) checks/clock_report.tcl checks/clock_tree.tcl tests/cases/fast_spef.tcl
	@mkdir -p $(RESULTS)/checks/clock_case
	@DEF=tests/cases/clock_offset.def SDC=tests/cases/clock_offset.sdc TECH_DIR=$(TECH_DIR) \
	  SPEF=$(RESULTS)/checks/clock_case/clock_offset_ff.spef openroad -no_splash -no_init -exit tests/cases/fast_spef.tcl \
	  > $(RESULTS)/checks/clock_case/fast_spef.log 2>&1 || { tail $(RESULTS)/checks/clock_case/fast_spef.log; exit 1; }
	@if DEF=tests/cases/clock_offset.def SDC=tests/cases/clock_offset.sdc TECH_DIR=$(TECH_DIR) \
	    FAST_SPEF=$(RESULTS)/checks/clock_case/clock_offset_ff.spef \
	    openroad -no_splash -no_init -exit checks/clock_report.tcl > $(RESULTS)/checks/clock_case/report.log 2>&1; then \
	  echo "clock_report passed trees that stand apart at the crossing"; exit 1; \
	fi
	@grep -q 'FAIL the trees stand .* apart at the crossing at ss' $(RESULTS)/checks/clock_case/report.log
	@grep -q 'FAIL the trees stand .* apart at the crossing at ff' $(RESULTS)/checks/clock_case/report.log
	@echo "clock_report fails on tests/cases/clock_offset.def as expected, at ss and at ff"
	@if DEF=tests/cases/clock_deep.def SDC=tests/cases/clock_deep.sdc TECH_DIR=$(TECH_DIR) CLOCK_POWER_LIMIT=0.2 \
	    openroad -no_splash -no_init -exit checks/clock_report.tcl > $(RESULTS)/checks/clock_case/deep.log 2>&1; then \
	  echo "clock_report passed a deep, late and uneven tree, a slow SRAM clock pin and a clock that it does not trace"; \
	  exit 1; \
	fi
	@grep -q "FAIL core flops' mean clock arrival is .* beyond 3.000 ns" $(RESULTS)/checks/clock_case/deep.log
	@grep -q "FAIL core flops' arrivals spread over .* beyond 0.500 ns" $(RESULTS)/checks/clock_case/deep.log
	@grep -q 'FAIL core tree reaches 14 levels at a flop, beyond 10' $(RESULTS)/checks/clock_case/deep.log
	@grep -q 'FAIL core tree levels average .* beyond 9.00' $(RESULTS)/checks/clock_case/deep.log
	@grep -q 'FAIL SRAM clock pin slew is .* at u_macro/clk0, beyond 0.150 ns' $(RESULTS)/checks/clock_case/deep.log
	@grep -q "FAIL the split's clock power, .* from report_power's clock group" $(RESULTS)/checks/clock_case/deep.log
	@grep -q 'FAIL clock power is .* beyond 0.200 mW' $(RESULTS)/checks/clock_case/deep.log
	@grep -q '^both ways  *ff min  *not measured' $(RESULTS)/checks/clock_case/deep.log
	@echo "clock_report fails on tests/cases/clock_deep.def as expected, the power bound lowered to 0.2 mW"

# hand-off views loaded as the chip loads them, against sign-off's slack report
VIEWS_SIGNOFF_DIR ?= $(SIGNOFF_DIR)
SRAM_KIT_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

check-views: checks/views_load.py checks/views_load.tcl
	$(PYTHON_EXE) checks/views_load.py --views $(RESULTS)/views --gds $(RESULTS)/final/$(DESIGN).gds \
	  --signoff $(VIEWS_SIGNOFF_DIR) --work $(RESULTS)/checks/views

test-check-views:
	@mkdir -p $(RESULTS)/checks/views_case
	@if $(PYTHON_EXE) checks/views_load.py --parts macro,labels --views tests/cases/views_case \
	    --gds tests/cases/views_case/compounder.gds.txt --sram-lef $(SRAM_KIT_LEF) \
	    --work $(RESULTS)/checks/views_case > $(RESULTS)/checks/views_case/check.log 2>&1; then \
	  echo "views_load passed a LEF pin that the Liberty lacks and labels off their pins"; exit 1; \
	fi
	@grep -q 'FAIL macro: pin vox_data\[0\] of the LEF is missing from the Liberty' $(RESULTS)/checks/views_case/check.log
	@grep -q 'FAIL labels: label src_ready on met3 at (0.500, 15.000) lies outside its LEF pin' \
	  $(RESULTS)/checks/views_case/check.log
	@grep -q 'FAIL labels: label vox_ready is on met2, where its LEF pin has no shape' $(RESULTS)/checks/views_case/check.log
	@echo "views_load fails on tests/cases/views_case as expected"

# layer capacitance of the estimate on global routes against extraction
ESTIMATE_SPEF ?= $(RESULTS)/route/estimate_slow.spef
ESTIMATE_GUIDES ?= $(RESULTS)/route/estimate.guide

check-layer-rc: checks/layer_rc.py $(if $(ROUTED_LAYOUT),$(ROUTED_SPEF))
	@test -n "$(ROUTED_LAYOUT)" || { echo "check-layer-rc: no routed layout in $(RESULTS)"; exit 1; }
	python3 checks/layer_rc.py $(ROUTED_LAYOUT) $(ROUTED_SPEF) --estimate $(ESTIMATE_SPEF) --guides $(ESTIMATE_GUIDES)

test-check-layer-rc:
	@mkdir -p $(RESULTS)/checks/layer_rc
	@if python3 checks/layer_rc.py tests/cases/layer_rc_low.def tests/cases/layer_rc_low.spef \
	    --estimate tests/cases/layer_rc_low_estimate.spef > $(RESULTS)/checks/layer_rc/case.log 2>&1; then \
	  echo "layer_rc passed an estimate that reads a fifth low"; exit 1; \
	fi
	@grep -q 'FAIL met2: median error' $(RESULTS)/checks/layer_rc/case.log
	@grep -q 'FAIL 50.0% of nets within 15%' $(RESULTS)/checks/layer_rc/case.log
	@echo "layer_rc fails on tests/cases/layer_rc_low_estimate.spef as expected"

# stage slack against the routed block's
check-stage-margins: checks/stage_margins.py
	python3 checks/stage_margins.py --results $(RESULTS) --report $(SIGNOFF_DIR)/report.json \
	  --timing $(RESULTS)/eco/eco.log

test-check-stage-margins:
	@mkdir -p $(RESULTS)/checks/stage_margins
	@if python3 checks/stage_margins.py --results tests/cases/stage_margins \
	    --report tests/cases/stage_margins/report.json > $(RESULTS)/checks/stage_margins/case.log 2>&1; then \
	  echo "stage_margins passed an optimistic placement and a pessimistic global route"; exit 1; \
	fi
	@grep -q 'FAIL placement: .* above the final' $(RESULTS)/checks/stage_margins/case.log
	@grep -q 'FAIL global route: .* beyond 0.4 ns' $(RESULTS)/checks/stage_margins/case.log
	@echo "stage_margins fails on tests/cases/stage_margins as expected"

# Mutants of the background value's logic (tests/cases/background_mutants), written with the change for
# release 1.4 and kept on the RTL that now holds it, each through sign-off's bench check on a patched copy of
# the sources. Fails when one survives or a bench does not run.
.PHONY: mutants-background
mutants-background: eco/run_mutants.py eco/apply_patch.py
	python3 eco/run_mutants.py --mutants tests/cases/background_mutants --config signoff/$(DESIGN).toml \
	  --out $(RESULTS)/mutants/background --jobs 4

# model
.PHONY: model-test
model-test:
	OPENBLAS_NUM_THREADS=1 python3 -m pytest -p no:cacheprovider -q model/test_model.py
	OPENBLAS_NUM_THREADS=1 python3 model/controller.py
	OPENBLAS_NUM_THREADS=1 python3 model/throughput.py

# continuous integration: function and bench, then the flow through global placement
.PHONY: ci ci-signoff ci-early
ci-signoff:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(RESULTS)/signoff/ci

ci-early: $(RESULTS)/place/$(DESIGN).def
	signoff run signoff/$(DESIGN).toml --early $< --out $(RESULTS)/signoff/early

CI_STEPS := model-test ci-signoff lanes1 ci-place equivalence ci-early test-checks

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"
