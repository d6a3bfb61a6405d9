SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/aachen_ldc.toml
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

.PHONY: help lint cases model bench early ci picture picture-final signoff bumps

help:
	@echo "make lint      Verilator lint of the RTL"
	@echo "make cases     regenerate tests/cases from the reference model"
	@echo "make model     run the Murphi protocol models (outside CI)"
	@echo "make bench     signoff design and bench checks on the RTL"
	@echo "make place     synthesis, floorplan and global placement"
	@echo "make detail_place  repair and detailed placement, with the placed timing report"
	@echo "make groute    global route with the bank-row congestion report"
	@echo "make ir        static IR estimate on the placed design"
	@echo "make early     signoff --early on the placed database"
	@echo "make gds       the flow to GDS: clock tree, routing, fill and the final database"
	@echo "make signoff   the flow to GDS and the hand-off views, then signoff and the own checks"
	@echo "make views     the hand-off views in build/views, each read back and checked"
	@echo "make bumps     signoff/bumps.toml, the sign-off feed points, from the floorplan's grid"
	@echo "make ci        what CI runs"
	@echo "make picture   the layout picture of the README, from the detail-placed database"
	@echo "make picture-final  the layout picture of the final database"

# RTL
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The clock gate cell's kit model is a UDP that Verilator cannot read, so lint
# sees a plain gate in its place.
lint:
	mkdir -p build/lint
	printf 'module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);\n  assign GCLK = CLK & (ENA | SE);\nendmodule\n' > build/lint/icg.v
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module aachen_ldc scripts/lint.vlt build/lint/icg.v \
		$(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v $(RTL_FILES)

# REFERENCE MODEL AND CASES
cases:
	$(PYTHON) tests/cases/generate.py

# PROTOCOL MODELS
model:
	bash proto/run_models.sh

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

include flow/flow.mk

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/early

ci:
	bash scripts/ci.sh

# SIGN-OFF
# SIGNOFF_ARGS go to signoff run, e.g. SIGNOFF_ARGS=--record.
signoff: views
	bash scripts/signoff.sh $(SIGNOFF_ARGS)

bumps: $(FLOORPLAN_ODB)
	$(OPENROAD_PYTHON) scripts/bump_sources.py --odb $(FLOORPLAN_ODB) \
		--floorplan $(FLOW_BUILD)/floorplan.json --out signoff/bumps.toml

# The README's picture. It needs a display, which xvfb-run provides.
picture: $(DETAIL_ODB)
	LDC_ODB=$(DETAIL_ODB) LDC_PNG=$(abspath runs/pictures/detail_place.png) \
		xvfb-run -a openroad -no_splash -exit scripts/layout_picture.tcl

picture-final: $(FINAL_ODB)
	LDC_ODB=$(FINAL_ODB) LDC_PNG=$(abspath runs/pictures/final.png) LDC_ROUTED=1 \
		xvfb-run -a openroad -no_splash -exit scripts/layout_picture.tcl

include flow/views.mk
