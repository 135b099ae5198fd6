# Dazaifu-MAC build

SHELL := /bin/bash
NAME := dazaifu_mac
CONFIG := signoff/$(NAME).toml
SIGNOFF_JOBS ?= 6

.PHONY: ci model bench four-lane proof views synth place layout gds bumps checks netsim handoff picture signoff help
.PHONY: ci-lock ci-model ci-function ci-four_lane ci-proof ci-views ci-sdc ci-flow ci-early ci-floorplan ci-netsim

help:
	@echo "make ci          checks of every landing (the README's test command)"
	@echo "make model       reference model, its tests and the cycle budget"
	@echo "make bench       testbench runs on the RTL"
	@echo "make four-lane   the four-lane configuration"
	@echo "make proof       multiplier proof"
	@echo "make place       synthesis and the flow through detailed placement"
	@echo "make layout      the whole flow to the final database and GDS"
	@echo "make checks      the project's own timing and area checks on the final database"
	@echo "make netsim      four-state and scan shift simulations of the final netlist"
	@echo "make handoff     LEF, Liberty, netlist, SPEF and SDC for integration"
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
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/function

# Four-lane configuration
four-lane:
	tests/cases/four_lane_run.sh

ci-four_lane: four-lane

# Multiplier proof
proof:
	cd formal && sby -j 2 -f --prefix $(CURDIR)/build/proof/mul32 mul32.sby

ci-proof: proof

# SRAM timing views and their check
views:
	python3 scripts/sram_views.py
	python3 scripts/check_sram_views.py

ci-views:
	tests/cases/sram_views_check.sh

# Constraints read on a synthesized netlist
ci-sdc:
	SDC_NETLIST=build/flow/orfs/results/asap7/$(NAME)/base/1_2_yosys.v tests/cases/sdc_check.sh

# Flow through placement
# CI runs it through detailed placement, a minute past global placement.
synth: views
	tclsh flow/run.tcl -to synth

place: views
	tclsh flow/run.tcl -to detail_place

ci-flow: views
	tclsh flow/run.tcl -to detail_place

# Constraints and taps on the placed database
ci-early:
	signoff run $(CONFIG) --early build/flow/detail_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# Floorplan and scan targets on the placed database
ci-floorplan:
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	tests/cases/check_floorplan_damaged.sh
	tests/cases/flow_constraint_checks.sh

# Netlist simulations on the synthesized netlist and a small chain
ci-netsim:
	scripts/four_state_sim.sh build/flow/synth.v
	tests/cases/scan_shift_damaged.sh

# Whole flow to the final database and GDS
layout: views
	tclsh flow/run.tcl -to final

gds:
	flow/gds.sh build/flow/final.odb build/flow/final.gds

# Bump sources of the drop analysis, written from the final database
bumps:
	openroad -no_init -no_splash -exit scripts/bump_sources.tcl

# Own checks of the final database and netlist
checks:
	scripts/run_checks.sh -j 4

netsim:
	scripts/four_state_sim.sh build/flow/final.v
	scripts/scan_shift_sim.sh build/flow/final.v

# Hand-off views
handoff:
	openroad -no_init -no_splash -exit -threads 4 flow/handoff.tcl

# Testbench runs on the RTL
bench:
	tb/run.sh

# Placement and routed pictures
picture:
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl
	PICTURE_ODB=build/flow/final.odb PICTURE_PNG=runs/routed.png PICTURE_RESOLUTION=0.45 QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

# Whole sign-off
# The layout is rebuilt where its inputs changed, then the sign-off command
# runs beside the project's own checks.
signoff:
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) scripts/signoff.sh
