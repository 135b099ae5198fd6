# Dazaifu-MAC build

SHELL := /bin/bash
NAME := dazaifu_mac
SIGNOFF_JOBS ?= 6

# Pick the sign-off level
# LEVEL=dazaifu_mac (1.1 GHz, the default) or LEVEL=dazaifu_mac_1g2
# (1.2 GHz). Each level builds in its own folder, and its design description
# gives the main period that the constraints read.
LEVEL ?= dazaifu_mac
CONFIG := signoff/$(LEVEL).toml
ifeq ($(LEVEL),dazaifu_mac)
LEVEL_BUILD := build
LEVEL_RUNS := runs
DESIGN_JSON := design.json
LEVEL_HANDOFF := handoff
else
LEVEL_BUILD := build/$(LEVEL)
LEVEL_RUNS := runs/$(LEVEL)
DESIGN_JSON := designs/$(LEVEL).json
LEVEL_HANDOFF := handoff/$(LEVEL)
endif
MAIN_PERIOD_PS := $(shell python3 -c 'import json, sys; print("%g" % (json.load(open(sys.argv[1]))["clocks"][0]["period_ns"] * 1000.0))' $(DESIGN_JSON))
ifeq ($(MAIN_PERIOD_PS),)
$(error level $(LEVEL) has no main period in $(DESIGN_JSON))
endif
FLOW_BUILD_DIR ?= $(LEVEL_BUILD)/flow
HANDOFF_DIR ?= $(LEVEL_BUILD)/handoff
export FLOW_LEVEL := $(LEVEL)
export MAIN_PERIOD_PS

.PHONY: ci model bench four-lane proof views synth place layout gds bumps checks netsim handoff picture signoff help
.PHONY: handoff-update check-handoff check-pins
.PHONY: eco eco-compare edge-gaps ci-edge_gaps
.PHONY: clock-report clock-record hold-report hold-record setup-report setup-classes layout-report-test
.PHONY: ci-lock ci-model ci-function ci-function_1g2 ci-four_lane ci-proof ci-views ci-sdc ci-netsim
.PHONY: ci-synth ci-stitch ci-detail_place ci-early ci-floorplan ci-floorplan_tests ci-constraints

help:
	@echo "make ci          checks of every landing (the README's test command)"
	@echo "make model       reference model, its tests and the cycle budget"
	@echo "make bench       testbench runs on the RTL, from zeros and from random starts"
	@echo "make bench-random  the random-start runs alone, and their damaged-input test"
	@echo "make four-lane   the four-lane configuration"
	@echo "make port-rules  port rules at the handshake and around each reset, three and four lanes, and four checks on damaged inputs"
	@echo "make proof       multiplier proof and sequencer mutant proof"
	@echo "make place       synthesis and the flow through detailed placement"
	@echo "make layout      the whole flow to the final database and GDS"
	@echo "make eco         the flow through the engineering change round (eco-compare: its kept wires)"
	@echo "make checks      the project's own timing and area checks on the final database"
	@echo "make edge-gaps   gaps at short metal edges in the final GDS, over the whole die"
	@echo "make netsim      four-state and scan shift simulations of the final netlist"
	@echo "make handoff     LEF, Liberty, netlist, SPEF and SDC for integration"
	@echo "make handoff-update  the hand-off views, copied into handoff/ (handoff/LEVEL/ for a grade) for commit"
	@echo "make check-handoff   read-back of the hand-off views, and its damaged cases"
	@echo "make check-pins  the level's abstract against the released pins, and its damaged cases"
	@echo "make clock-report  clock tree traced from the clk port at SS, TT and FF (clock-record: and runs/)"
	@echo "make hold-report   hold slack and hold buffers by path class (hold-record: and runs/)"
	@echo "make setup-report  setup slack by path class at SS and TT, with the stages of each worst path"
	@echo "make setup-classes worst setup slack of each path class at SS (STAGE=global_route: on that stage)"
	@echo "LEVEL=dazaifu_mac_1g2 builds and checks the 1.2 GHz grade in build/dazaifu_mac_1g2/"
	@echo "make signoff     the layout from a clean checkout, the sign-off run and the own checks"

ci:
	scripts/ci.sh

# Reference model
model:
	model/run.sh

ci-model: model

# Locked limits
ci-lock:
	signoff lock

# Testbench, RTL checks and mutants under sign-off
ci-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(LEVEL_BUILD)/signoff/function

# Lock, design description and testbench of the 1.2 GHz grade
ci-function_1g2:
	signoff run signoff/dazaifu_mac_1g2.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/dazaifu_mac_1g2/signoff/function

# Four-lane configuration
four-lane:
	tests/cases/four_lane_run.sh

ci-four_lane: four-lane

# Multiplier proof and sequencer mutant proof
proof:
	cd formal && sby -j 2 -f --prefix $(CURDIR)/build/proof/mul32 mul32.sby
	cd formal && sby -j 2 -f --prefix $(CURDIR)/build/proof/sequencer sequencer_mutant.sby survivor reach
	tests/cases/sequencer_mutant_damaged.sh

ci-proof: proof

# SRAM timing views and their check
views:
	python3 scripts/sram_views.py
	python3 scripts/check_sram_views.py

ci-views:
	tests/cases/sram_views_check.sh

# Constraints read on a synthesized netlist
ci-sdc:
	SDC_NETLIST=$(FLOW_BUILD_DIR)/orfs/results/asap7/$(NAME)/base/1_2_yosys.v tests/cases/sdc_check.sh

# Flow through placement
synth: views
	tclsh flow/run.tcl -to synth

place: views
	tclsh flow/run.tcl -to detail_place

# Flow in three parts for CI
# Only ci-synth writes the SRAM views, because the later parts run beside
# checks that read them.
ci-synth: views
	tclsh flow/run.tcl -to synth

ci-stitch:
	tclsh flow/run.tcl -to stitch

ci-detail_place:
	tclsh flow/run.tcl -to detail_place

# Constraints and taps on the global-placed database
# It is taken after scan stitching, because early sign-off leaves the scan
# outputs and the exceptions' matches unjudged while chains are open.
ci-early:
	signoff run $(CONFIG) --early $(FLOW_BUILD_DIR)/stitch.odb -j $(SIGNOFF_JOBS) --out $(LEVEL_BUILD)/signoff/early

# Floorplan and scan targets on the legalized database
# Global placement leaves cells inside the macro keep-outs, so the check
# reads the database of detailed placement.
ci-floorplan:
	CHECK_DATABASE=$(FLOW_BUILD_DIR)/detail_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

ci-floorplan_tests:
	tests/cases/check_floorplan_damaged.sh $(FLOW_BUILD_DIR)/detail_place.odb
	tests/cases/pin_widths_damaged.sh $(FLOW_BUILD_DIR)/detail_place.odb

# Flow constraint checks on damaged constraints
ci-constraints:
	tests/cases/flow_constraint_checks.sh $(FLOW_BUILD_DIR)/detail_place.odb

# Netlist simulations on the synthesized netlist and a small chain
ci-netsim:
	scripts/four_state_sim.sh $(FLOW_BUILD_DIR)/synth.v
	tests/cases/scan_shift_damaged.sh

# Whole flow to the final database and GDS
layout: views
	tclsh flow/run.tcl -to final

gds:
	flow/gds.sh $(FLOW_BUILD_DIR)/final.odb $(FLOW_BUILD_DIR)/final.gds

# The flow through the engineering change round (as make layout), and the wires it kept
eco: views
	tclsh flow/run.tcl -to final

eco-compare:
	ROUTES_BEFORE=$(FLOW_BUILD_DIR)/detail_route.odb ROUTES_AFTER=$(FLOW_BUILD_DIR)/eco_route.odb \
	  ROUTES_CHANGED=$(FLOW_BUILD_DIR)/reports/eco.nets.txt \
	  openroad -no_init -no_splash -exit scripts/compare_routes.tcl

# Bump sources of the drop analysis, written from the final database
bumps:
	openroad -no_init -no_splash -exit scripts/bump_sources.tcl

# Gaps at short metal edges in the final GDS, over the whole die, and the
# check's drawn test cases
edge-gaps:
	$${PYTHON_EXE:-python3} scripts/check_edge_gaps.py $(FLOW_BUILD_DIR)/final.gds

ci-edge_gaps:
	tests/cases/edge_gaps_damaged.sh

# Own checks of the final database and netlist
checks:
	scripts/run_checks.sh -j 4

netsim:
	scripts/four_state_sim.sh $(FLOW_BUILD_DIR)/final.v
	scripts/scan_shift_sim.sh $(FLOW_BUILD_DIR)/final.v

# Clock tree, hold and setup closure reports of a finished layout
# LAYOUT_RUN names the run in the headers. The record targets also write
# the excerpt and the figures under runs/.
LAYOUT_DIR ?= $(FLOW_BUILD_DIR)
LAYOUT_REPORTS ?= $(LAYOUT_DIR)/reports
LAYOUT_RUN ?= layout run of commit $(shell git rev-parse --short HEAD)
LAYOUT_OPTIONS = --layout $(LAYOUT_DIR) --reports $(LAYOUT_REPORTS) --run "$(LAYOUT_RUN)"

clock-report:
	scripts/layout_report.sh clock_tree $(LAYOUT_OPTIONS)

clock-record:
	scripts/layout_report.sh clock_tree $(LAYOUT_OPTIONS) --record $(LEVEL_RUNS)/clock_tree_report.txt

hold-report:
	scripts/layout_report.sh hold_closure $(LAYOUT_OPTIONS)

hold-record:
	scripts/layout_report.sh hold_closure $(LAYOUT_OPTIONS) --record $(LEVEL_RUNS)/hold_closure.rst

setup-report:
	scripts/layout_report.sh setup_closure $(LAYOUT_OPTIONS)

# Worst setup slack by path class at SS, on the final database with its
# SPEF, or on a stage database (STAGE=global_route) with its global routes
STAGE ?= final
setup-classes:
	CHECK_DATABASE=$(LAYOUT_DIR)/$(STAGE).odb CHECK_REPORTS=$(LAYOUT_REPORTS) CHECK_THREADS=4 \
	  CHECK_SPEF=$(if $(filter final,$(STAGE)),$(LAYOUT_DIR)/final.spef,global_route) \
	  openroad -no_init -no_splash -exit scripts/setup_classes.tcl

layout-report-test:
	tests/cases/layout_report_damaged.sh $(LAYOUT_DIR)/final.odb

# Hand-off views
# FLOW_BUILD_DIR names the folder of the final database. Every file name
# starts with the level, and a grade's committed views have a folder of
# their own in handoff/.

handoff:
	FLOW_BUILD_DIR=$(FLOW_BUILD_DIR) HANDOFF_DIR=$(HANDOFF_DIR) PYTHONHASHSEED=0 \
	  setarch $$(uname -m) -R openroad -no_init -no_splash -exit -threads 4 flow/handoff.tcl

handoff-update: handoff
	mkdir -p $(LEVEL_HANDOFF)
	rm -f $(LEVEL_HANDOFF)/$(LEVEL).lef $(LEVEL_HANDOFF)/$(LEVEL)_*.lib $(LEVEL_HANDOFF)/$(LEVEL)_*.sdc
	cp $(HANDOFF_DIR)/$(LEVEL).lef $(HANDOFF_DIR)/$(LEVEL)_*.lib $(HANDOFF_DIR)/$(LEVEL)_*.sdc $(LEVEL_HANDOFF)/

check-handoff:
	FLOW_BUILD_DIR=$(FLOW_BUILD_DIR) HANDOFF_DIR=$(HANDOFF_DIR) tclsh scripts/check_handoff.tcl
	FLOW_BUILD_DIR=$(FLOW_BUILD_DIR) HANDOFF_DIR=$(HANDOFF_DIR) tests/cases/check_handoff_damaged.sh

# Pins of the level's abstract against the released abstract
# Both grades must fit the same place in the chip, so only the
# obstructions may differ.
check-pins:
	python3 scripts/check_pins.py handoff/$(NAME).lef $(HANDOFF_DIR)/$(LEVEL).lef
	tests/cases/check_pins_damaged.sh handoff/$(NAME).lef

# Testbench runs on the RTL
bench:
	tb/run.sh

# Regression cases at the ports: operand checks at the handshake, errors
# from words that wait, and handshakes around each reset, then the bench's
# own checks on damaged inputs
.PHONY: port-rules ci-port_rules
port-rules:
	tests/cases/port_rules_run.sh
	tests/cases/port_rules_damaged.sh

ci-port_rules: port-rules

# Random-start testbench runs and their damaged-input test
.PHONY: bench-random ci-bench_random
bench-random:
	tb/run.sh --random
	tests/cases/random_start_damaged.sh

ci-bench_random: bench-random

# Placement and routed pictures
picture:
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl
	PICTURE_ODB=$(FLOW_BUILD_DIR)/final.odb PICTURE_PNG=runs/routed.png PICTURE_RESOLUTION=0.45 QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

# Whole sign-off
# The layout is rebuilt where its inputs changed, then the sign-off command
# runs beside the project's own checks.
signoff:
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) scripts/signoff.sh
