FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
LDC_RTL_DIR ?= rtl

FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/aachen_ldc/base
FLOW_REPORTS := $(FLOW_BUILD)/reports
FLOW_LOGS := $(FLOW_BUILD)/logs/asap7/aachen_ldc/base
SYNTH_ODB := $(FLOW_BUILD)/synth.odb
FLOORPLAN_ODB := $(FLOW_BUILD)/floorplan.odb
PLACED_ODB := $(FLOW_BUILD)/place.odb
RESIZED_ODB := $(FLOW_BUILD)/resize.odb
DETAIL_ODB := $(FLOW_BUILD)/detail_place.odb
GROUTE_ODB := $(FLOW_BUILD)/groute.odb
CTS_ODB := $(FLOW_BUILD)/cts.odb
GRT_ODB := $(FLOW_BUILD)/grt.odb
ROUTE_ODB := $(FLOW_BUILD)/route.odb
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds

# Fourteen threads, fixed, so that a rerun places exactly as before. Detailed
# routing is most of the run (2 h 48 min at eight threads in run 010).
FLOW_THREADS := 14

# The platform overwrites DONT_USE_CELLS, so the whole list goes on the command
# line. DFFHQx4 has no scan twin, and without it Yosys maps to DFFHQN.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_BUILD)) \
	LDC_BUILD=$(abspath $(FLOW_BUILD)) \
	LDC_RTL_DIR=$(abspath $(LDC_RTL_DIR)) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

OPENROAD = openroad -no_splash -no_init -threads $(FLOW_THREADS) -exit
OPENROAD_PYTHON = openroad -no_splash -python -exit

MACRO_LIB_SOURCE := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
MACRO_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
MACRO_LIB := $(FLOW_BUILD)/lib/fakeram_256x128.lib

RTL_SOURCES = $(sort $(wildcard $(LDC_RTL_DIR)/*.sv))
SDC_SOURCES := $(sort $(wildcard flow/constraints/*.sdc))

# STAMPS
# A stage depends only on a stamp that holds a hash of its inputs' content,
# the previous stage's result among them, and of its own sections of
# config.mk. The stamp is rewritten only when the hash changes, so a touched
# but unchanged file reruns nothing.
STAMP = python3 scripts/flow_stamp.py --config flow/config.mk

.PHONY: flow-force
flow-force:

$(FLOW_STAMPS)/yosys.sha: flow-force
	@$(STAMP) $@ --sections SOURCES "LIBRARIES AND CORNERS" SYNTHESIS \
		--files $(RTL_SOURCES) $(MACRO_LIB_SOURCE) scripts/strip_macro_power.py \
		$(FLOW_HOME)/scripts/synth.tcl \
		--text '$(RTL_SOURCES) $(FLOW_DONT_USE)'

$(FLOW_STAMPS)/synth.sha: flow-force $(FLOW_RESULTS)/1_2_yosys.v
	@$(STAMP) $@ --sections SOURCES "LIBRARIES AND CORNERS" SYNTHESIS \
		--files $(FLOW_RESULTS)/1_2_yosys.v $(SDC_SOURCES) flow/count_cells.tcl

$(FLOW_STAMPS)/floorplan.sha: flow-force $(SYNTH_ODB)
	@$(STAMP) $@ --sections "LIBRARIES AND CORNERS" FLOORPLAN \
		--files $(SYNTH_ODB) flow/floorplan.py flow/pins.tcl flow/place_macros.tcl \
		flow/tapcell.tcl flow/pdn.tcl flow/scan_swap.tcl

$(FLOW_STAMPS)/place.sha: flow-force $(FLOORPLAN_ODB)
	@$(STAMP) $@ --sections "LIBRARIES AND CORNERS" PLACEMENT ROUTING \
		--files $(FLOORPLAN_ODB) $(SDC_SOURCES) flow/crossbar_spread.tcl flow/place_finish.tcl \
		flow/scan_stitch.tcl flow/report_place.tcl \
		flow/check_place.tcl scripts/check_floorplan.py flow/fastroute.tcl

$(FLOW_STAMPS)/resize.sha: flow-force $(PLACED_ODB)
	@$(STAMP) $@ --sections "LIBRARIES AND CORNERS" "PLACEMENT REPAIR" \
		--files $(PLACED_ODB) flow/repair_place.tcl

$(FLOW_STAMPS)/detail_place.sha: flow-force $(RESIZED_ODB)
	@$(STAMP) $@ --sections "LIBRARIES AND CORNERS" "PLACEMENT REPAIR" \
		--files $(RESIZED_ODB) $(SDC_SOURCES) flow/report_place.tcl

$(FLOW_STAMPS)/groute.sha: flow-force $(DETAIL_ODB)
	@$(STAMP) $@ --sections "LIBRARIES AND CORNERS" ROUTING \
		--files $(DETAIL_ODB) flow/groute.tcl flow/fastroute.tcl scripts/bank_row.py

$(FLOW_STAMPS)/ir.sha: flow-force $(DETAIL_ODB)
	@$(STAMP) $@ --sections "LIBRARIES AND CORNERS" \
		--files $(DETAIL_ODB) $(FLOW_BUILD)/floorplan.json flow/ir_place.tcl scripts/bank_row.py

$(FLOW_STAMPS)/cts.sha: flow-force $(DETAIL_ODB)
	@$(STAMP) $@ --sections "LIBRARIES AND CORNERS" "CLOCK TREE" \
		--files $(DETAIL_ODB) $(SDC_SOURCES) flow/cts_prepare.tcl flow/cts_repair.tcl flow/cts_balance.tcl \
		flow/report_cts.tcl

$(FLOW_STAMPS)/grt.sha: flow-force $(CTS_ODB)
	@$(STAMP) $@ --sections "LIBRARIES AND CORNERS" "CLOCK TREE" ROUTING "ROUTE STAGES" \
		--files $(CTS_ODB) $(FLOW_RESULTS)/4_cts.sdc flow/route_prepare.tcl flow/fastroute.tcl

$(FLOW_STAMPS)/route.sha: flow-force $(GRT_ODB)
	@$(STAMP) $@ --sections "LIBRARIES AND CORNERS" ROUTING "ROUTE STAGES" "DETAILED ROUTE ECO" \
		--files $(GRT_ODB) $(SDC_SOURCES) flow/eco_route.tcl flow/eco_extract.tcl flow/eco_skew.tcl flow/eco_slew.tcl

$(FLOW_STAMPS)/final.sha: flow-force $(ROUTE_ODB)
	@$(STAMP) $@ --sections "LIBRARIES AND CORNERS" ROUTING "ROUTE STAGES" FINISHING \
		--files $(ROUTE_ODB)

$(FLOW_STAMPS)/ir_cts.sha: flow-force $(CTS_ODB)
	@$(STAMP) $@ --sections "LIBRARIES AND CORNERS" \
		--files $(CTS_ODB) $(FLOW_BUILD)/floorplan.json flow/connect_supplies.tcl flow/ir_place.tcl \
		scripts/bank_row.py scripts/check_clock_ir.py

# SYNTHESIS
$(MACRO_LIB): $(MACRO_LIB_SOURCE) scripts/strip_macro_power.py
	python3 scripts/strip_macro_power.py $< $@

.PHONY: synth floorplan place
synth: $(SYNTH_ODB)

# The flow's synthesis script with -nofsm in its first, hierarchical pass
# too (config.mk, SYNTHESIS): a run-time copy, written here and never
# committed. It stops if the line to change is not found exactly once.
SYNTH_SCRIPT_COPY := $(FLOW_BUILD)/synth/synth.tcl

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_STAMPS)/yosys.sha | $(MACRO_LIB)
	rm -f $(FLOW_RESULTS)/1_* $(FLOW_RESULTS)/clock_period.txt
	mkdir -p $(dir $(SYNTH_SCRIPT_COPY))
	[ "$$(grep -c '^  synth -run :fine$$' $(FLOW_HOME)/scripts/synth.tcl)" = 1 ] \
		|| { echo "$(FLOW_HOME)/scripts/synth.tcl: no single first-pass synth line"; exit 1; }
	sed 's/^  synth -run :fine$$/  synth -run :fine -nofsm/' $(FLOW_HOME)/scripts/synth.tcl > $(SYNTH_SCRIPT_COPY)
	$(ORFS) do-yosys-canonicalize do-yosys

$(SYNTH_ODB): $(FLOW_STAMPS)/synth.sha
	$(ORFS) do-1_synth
	cp $(FLOW_RESULTS)/1_synth.odb $@

# FLOORPLAN
# floorplan.py sizes the die from the synthesized area, and config.mk reads
# the outline that it writes.
floorplan: $(FLOORPLAN_ODB)

$(FLOORPLAN_ODB): $(FLOW_STAMPS)/floorplan.sha
	python3 flow/floorplan.py --cells $(FLOW_REPORTS)/synth_cells.json \
		--macro-lef $(MACRO_LEF) --out $(FLOW_BUILD)
	$(ORFS) do-floorplan
	cp $(FLOW_RESULTS)/2_floorplan.odb $@

# GLOBAL PLACEMENT
# The pins are placed with the floorplan, so the placement without pins and
# the pin placer have nothing to do: the floorplan goes straight to global
# placement. Every check runs on the result before it replaces place.odb.
place: $(PLACED_ODB)

$(PLACED_ODB): $(FLOW_STAMPS)/place.sha
	rm -f $(FLOW_RESULTS)/3_*
	cp $(FLOORPLAN_ODB) $(FLOW_RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp
	$(ORFS) run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_gp LDC_STAGE=gp \
		LDC_ODB=$(abspath $(FLOW_RESULTS)/3_3_place_gp.odb) LDC_REPORTS=$(abspath $(FLOW_REPORTS))
	for mode in flow func shift; do \
		$(ORFS) run RUN_SCRIPT=flow/check_place.tcl RUN_LOG_NAME_STEM=3_check_$$mode \
			LDC_ODB=$(abspath $(FLOW_RESULTS)/3_3_place_gp.odb) LDC_MODE=$$mode > /dev/null \
			|| { tail -30 $(FLOW_LOGS)/3_check_$$mode.log; exit 1; }; \
		if sed -n '/^LDC_SDC_BEGIN/,/^LDC_SDC_END/p' $(FLOW_LOGS)/3_check_$$mode.log | grep -E 'WARNING|ERROR'; then \
			echo "flow/constraints/$$mode.sdc: warnings while reading"; exit 1; fi; \
	done
	LDC_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb LDC_FLOORPLAN=$(FLOW_BUILD)/floorplan.json \
		$(OPENROAD_PYTHON) scripts/check_floorplan.py
	cp $(FLOW_RESULTS)/3_3_place_gp.odb $@

# PLACEMENT REPAIR
# repair_design and setup repair on the global placement (ORFS 3_4), then
# detailed placement (3_5) and the placed timing report. Hold is left to the
# clock tree stage.
.PHONY: resize detail_place groute ir
resize: $(RESIZED_ODB)
detail_place: $(DETAIL_ODB)

$(RESIZED_ODB): $(FLOW_STAMPS)/resize.sha
	rm -f $(FLOW_RESULTS)/3_4_* $(FLOW_RESULTS)/3_5_*
	cp $(PLACED_ODB) $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized
	cp $(FLOW_RESULTS)/3_4_place_resized.odb $@

$(DETAIL_ODB): $(FLOW_STAMPS)/detail_place.sha
	rm -f $(FLOW_RESULTS)/3_5_*
	cp $(RESIZED_ODB) $(FLOW_RESULTS)/3_4_place_resized.odb
	$(ORFS) do-3_5_place_dp
	$(ORFS) run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place LDC_STAGE=place \
		LDC_ODB=$(abspath $(FLOW_RESULTS)/3_5_place_dp.odb) LDC_REPORTS=$(abspath $(FLOW_REPORTS))
	cp $(FLOW_RESULTS)/3_5_place_dp.odb $@

# GLOBAL ROUTE AND IR DROP AT PLACEMENT
# Both read the detailed placement, to see the congestion and the static
# drop over the bank row before the strap plan is fixed.
groute: $(GROUTE_ODB)

$(GROUTE_ODB): $(FLOW_STAMPS)/groute.sha
	$(ORFS) run RUN_SCRIPT=flow/groute.tcl RUN_LOG_NAME_STEM=5_groute_place \
		LDC_ODB=$(abspath $(DETAIL_ODB)) LDC_OUT=$(abspath $(FLOW_RESULTS)/5_groute_place.odb) \
		LDC_REPORTS=$(abspath $(FLOW_REPORTS))
	$(OPENROAD_PYTHON) scripts/bank_row.py congestion --floorplan $(FLOW_BUILD)/floorplan.json \
		--db $(FLOW_RESULTS)/5_groute_place.odb --log $(FLOW_LOGS)/5_groute_place.log \
		--out $(FLOW_REPORTS)/bank_row_congestion.rpt
	cp $(FLOW_RESULTS)/5_groute_place.odb $@

ir: $(FLOW_REPORTS)/bank_row_ir.rpt

$(FLOW_REPORTS)/bank_row_ir.rpt: $(FLOW_STAMPS)/ir.sha
	$(ORFS) run RUN_SCRIPT=flow/ir_place.tcl RUN_LOG_NAME_STEM=5_ir_place \
		LDC_ODB=$(abspath $(DETAIL_ODB)) LDC_REPORTS=$(abspath $(FLOW_REPORTS))
	python3 scripts/bank_row.py ir --floorplan $(FLOW_BUILD)/floorplan.json \
		--vdd $(FLOW_REPORTS)/ir_VDD.csv --vss $(FLOW_REPORTS)/ir_VSS.csv \
		--log $(FLOW_LOGS)/5_ir_place.log --out $@

# CLOCK TREE
# ORFS's tree step (4_1) on the detailed placement, with the flow SDC as its
# input constraints. Timing repair runs in POST_CTS_TCL, after the SDC has
# been read again with the tree built.
.PHONY: cts ir_cts
cts: $(CTS_ODB)

$(CTS_ODB): $(FLOW_STAMPS)/cts.sha
	rm -f $(FLOW_RESULTS)/4_*
	cp $(DETAIL_ODB) $(FLOW_RESULTS)/3_place.odb
	cp flow/constraints/flow.sdc $(FLOW_RESULTS)/3_place.sdc
	$(ORFS) do-4_1_cts
	$(ORFS) run RUN_SCRIPT=flow/report_cts.tcl RUN_LOG_NAME_STEM=4_report_cts \
		LDC_ODB=$(abspath $(FLOW_RESULTS)/4_1_cts.odb) LDC_BASE_ODB=$(abspath $(DETAIL_ODB)) \
		LDC_REPORTS=$(abspath $(FLOW_REPORTS))
	cp $(FLOW_RESULTS)/4_1_cts.odb $@

# The placed IR estimate again, on the tree, with the clock-cell check at
# the estimate's supply. Its tables and reports go apart from the placed
# ones. The tree's cells and the repair buffers are not on the supply nets
# in cts.odb, and the analysis leaves out every cell that is not, so a copy
# is connected first.
ir_cts: $(FLOW_REPORTS)/cts/bank_row_ir.rpt

$(FLOW_REPORTS)/cts/bank_row_ir.rpt: $(FLOW_STAMPS)/ir_cts.sha
	mkdir -p $(FLOW_REPORTS)/cts
	LDC_ODB=$(CTS_ODB) LDC_OUT=$(FLOW_RESULTS)/5_ir_cts.odb $(OPENROAD) flow/connect_supplies.tcl
	$(ORFS) run RUN_SCRIPT=flow/ir_place.tcl RUN_LOG_NAME_STEM=5_ir_cts \
		LDC_ODB=$(abspath $(FLOW_RESULTS)/5_ir_cts.odb) LDC_REPORTS=$(abspath $(FLOW_REPORTS)/cts)
	ln -sf ir_VDD.csv $(FLOW_REPORTS)/cts/VDD.voltage.csv
	ln -sf ir_VSS.csv $(FLOW_REPORTS)/cts/VSS.voltage.csv
	python3 scripts/check_clock_ir.py --odb $(FLOW_RESULTS)/5_ir_cts.odb --tables $(FLOW_REPORTS)/cts --supply 0.63 \
		> $(FLOW_REPORTS)/cts/clock_ir.rpt || { cat $(FLOW_REPORTS)/cts/clock_ir.rpt; exit 1; }
	cat $(FLOW_REPORTS)/cts/clock_ir.rpt
	python3 scripts/bank_row.py ir --floorplan $(FLOW_BUILD)/floorplan.json \
		--vdd $(FLOW_REPORTS)/cts/ir_VDD.csv --vss $(FLOW_REPORTS)/cts/ir_VSS.csv \
		--log $(FLOW_LOGS)/5_ir_cts.log --out $@

# ROUTING
# Global route with repair at its parasitics and antenna repair (ORFS 5_1),
# then detailed route with antenna repair (5_2). Each keeps its database,
# so that either can be run again alone.
.PHONY: grt route final gds
grt: $(GRT_ODB)
route: $(ROUTE_ODB)

$(GRT_ODB): $(FLOW_STAMPS)/grt.sha
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/route.guide
	cp $(CTS_ODB) $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt
	cp $(FLOW_RESULTS)/5_1_grt.odb $@

# The ECO (flow/eco_route.tcl) runs in the route stage's session. If the
# session fails once the ECO has begun, the database saved before the ECO
# goes on, and the failure stays in reports/eco_failed.
$(ROUTE_ODB): $(FLOW_STAMPS)/route.sha
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route* $(FLOW_REPORTS)/eco_failed
	cp $(GRT_ODB) $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route || { status=$$?; [ -f $(FLOW_RESULTS)/5_2_route_pre_eco.odb ] || exit $$status; \
		{ grep -h 'eco: FAILED' $(FLOW_LOGS)/5_2_route.log \
		  || echo "eco: the route session ended with status $$status after the ECO began"; } > $(FLOW_REPORTS)/eco_failed; \
		cat $(FLOW_REPORTS)/eco_failed; cp $(FLOW_RESULTS)/5_2_route_pre_eco.odb $(FLOW_RESULTS)/5_2_route.odb; }
	cp $(FLOW_RESULTS)/5_2_route.odb $@

# FINISHING
# Filler cells (5_3), metal fill where the platform has rules (6_1), the
# final database, netlist and SPEF (6_report), then the GDS streamed by
# KLayout with the platform's layer map.
final: $(FINAL_ODB)
gds: $(FINAL_GDS)

$(FINAL_ODB): $(FLOW_STAMPS)/final.sha
	rm -f $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route* $(FLOW_RESULTS)/6_*
	cp $(ROUTE_ODB) $(FLOW_RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(FINAL_GDS): $(FINAL_ODB)
	$(ORFS) do-gds

.PHONY: flow-clean
flow-clean:
	rm -rf $(FLOW_BUILD)
