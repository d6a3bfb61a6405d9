# INPUTS AND SESSIONS
VIEWS_ODB ?= $(FINAL_ODB)
VIEWS_GDS ?= $(FINAL_GDS)
VIEWS_DIR ?= build/views
VIEWS_WORK := $(VIEWS_DIR)/work

# VIEWS_ESTIMATE=1 takes the parasitics from placement. It serves a trial on
# an unrouted database only, so build/views refuses it.
VIEWS_ESTIMATE ?= 0
ifeq ($(VIEWS_ESTIMATE):$(VIEWS_DIR),1:build/views)
$(error VIEWS_ESTIMATE=1 needs a VIEWS_DIR of its own, because build/views holds extracted parasitics only)
endif

VIEWS_THREADS := 4
VIEWS_TIMEOUT := 3600
VIEWS_PLATFORM := $(FLOW_HOME)/platforms/asap7

VIEWS_MODES := func shift
VIEWS_CORNERS := slow fast typical
VIEWS_SPEF := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/aachen_ldc_%.spef)
VIEWS_FILES := $(addprefix $(VIEWS_DIR)/aachen_ldc,.gds .lef .v \
	$(VIEWS_CORNERS:%=_%.spef) $(VIEWS_MODES:%=_%.sdc) $(VIEWS_CORNERS:%=_%.lib))

# LIBRARIES
# The kit's files of one process corner, in every threshold voltage, and the
# SRAM macro, which has a typical view only.
views_libs = $(foreach vt,R L SL,$(addprefix $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	OA_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib \
	SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)) $(MACRO_LIB)

VIEWS_OPENROAD = VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
	VIEWS_ESTIMATE=$(VIEWS_ESTIMATE) PLATFORM_DIR=$(VIEWS_PLATFORM) VIEWS_MACRO_LEF=$(MACRO_LEF) \
	VIEWS_LIBS_slow='$(call views_libs,SS)' VIEWS_LIBS_fast='$(call views_libs,FF)' \
	VIEWS_LIBS_typical='$(call views_libs,TT)' \
	timeout $(VIEWS_TIMEOUT) openroad -no_splash -no_init -threads $(VIEWS_THREADS) -exit

# A session's log is kept in VIEWS_WORK and shown only when it fails, and
# then the session's views are removed.
views_run = mkdir -p $(VIEWS_WORK); $(2) $(VIEWS_OPENROAD) flow/write_views.tcl > $(VIEWS_WORK)/$(1).log 2>&1 \
	|| { tail -30 $(VIEWS_WORK)/$(1).log; rm -f $(3); echo "$(VIEWS_WORK)/$(1).log: failed"; exit 1; }; \
	grep -E '^views:' $(VIEWS_WORK)/$(1).log

.PHONY: views
views: $(VIEWS_WORK)/checked

# One session at a time, whatever -j says, because each takes four threads.
.NOTPARALLEL: $(VIEWS_WORK)/checked

# GDS
$(VIEWS_DIR)/aachen_ldc.gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		tops = [cell.name for cell in layout.top_cells()]; \
		sys.exit(0 if tops == ["aachen_ldc"] else f"{sys.argv[1]}: top cells {tops}, expected aachen_ldc")' $<
	cp $< $@

# ABSTRACT AND NETLIST
VIEWS_LAYOUT := $(addprefix $(VIEWS_DIR)/aachen_ldc,.lef .v)

$(VIEWS_LAYOUT) &: $(VIEWS_ODB) flow/write_views.tcl
	rm -f $(VIEWS_LAYOUT)
	$(call views_run,layout,VIEWS_STEP=layout,$(VIEWS_LAYOUT))

# PARASITICS
# One SPEF per corner, each extracted in a session of its own.
$(VIEWS_DIR)/aachen_ldc_%.spef: $(VIEWS_ODB) flow/write_views.tcl
	rm -f $@
	$(call views_run,spef_$*,VIEWS_STEP=spef VIEWS_CORNER=$*,$@)

# CONSTRAINTS
# Each mode's SDC is read as sign-off reads it, with the tree built and the
# SPEF loaded, and written out with the port budgets resolved.
$(VIEWS_DIR)/aachen_ldc_%.sdc: flow/constraints/%.sdc flow/constraints/common.sdc /opt/signoff/sdc.tcl \
		$(VIEWS_ODB) $(VIEWS_SPEF) $(MACRO_LIB) flow/write_views.tcl
	rm -f $@
	$(call views_run,sdc_$*,VIEWS_STEP=sdc VIEWS_MODE=$*,$@)

# TIMING MODELS
# Each corner is modelled in a session that holds only its own Liberty and
# SPEF, so that no corner's delays leak into another's model.
$(VIEWS_DIR)/aachen_ldc_%.lib: $(VIEWS_ODB) $(VIEWS_DIR)/aachen_ldc_%.spef $(VIEWS_DIR)/aachen_ldc_func.sdc \
		$(MACRO_LIB) flow/write_views.tcl
	rm -f $@
	$(call views_run,model_$*,VIEWS_STEP=model VIEWS_CORNER=$*,$@)

# CHECKS
# The views are read back: the LEF and the models against the database's
# ports, then the netlist with the SPEF and each mode's SDC. A session passes
# only with its closing count and no failure.
views_check = $(VIEWS_OPENROAD) flow/check_views.tcl > $(VIEWS_WORK)/$(1).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|      |views:|worst|check_views)' $(VIEWS_WORK)/$(1).log; \
	grep -qE '^check_views .*: [0-9]+ passed, 0 failed$$' $(VIEWS_WORK)/$(1).log && [ $$status -eq 0 ] \
	|| { tail -5 $(VIEWS_WORK)/$(1).log; echo "$(VIEWS_WORK)/$(1).log: failed"; exit 1; }

# The receiving team's view of the files: pins by edge and layer, bumps on
# the supply pins, ports in every SDC, insertion delays, SPEF per corner.
views_handoff = python3 scripts/check_handoff.py --views $(VIEWS_DIR) --floorplan $(FLOW_BUILD)/floorplan.json \
	--bumps signoff/bumps.toml > $(VIEWS_WORK)/check_handoff.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|check_handoff)' $(VIEWS_WORK)/check_handoff.log; \
	[ $$status -eq 0 ] || { echo "$(VIEWS_WORK)/check_handoff.log: failed"; exit 1; }

$(VIEWS_WORK)/checked: $(VIEWS_FILES) flow/check_views.tcl scripts/check_handoff.py
	rm -f $@
	VIEWS_CHECK=abstract $(call views_check,check_abstract)
	VIEWS_CHECK=netlist VIEWS_MODE=func $(call views_check,check_func)
	VIEWS_CHECK=netlist VIEWS_MODE=shift $(call views_check,check_shift)
	$(views_handoff)
	touch $@

# IR MAPS
# The maps read the tables of the last whole sign-off run (scripts/signoff.sh
# writes them into build/signoff/full), so they are made after it.
IR_TABLES ?= build/signoff/full/ir
IR_RUN ?=

.PHONY: ir-maps
ir-maps:
	python3 scripts/ir_maps.py --tables $(IR_TABLES) --floorplan $(FLOW_BUILD)/floorplan.json \
		--odb $(VIEWS_ODB) --out $(VIEWS_DIR)/ir --run "$(IR_RUN)"
