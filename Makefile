# Wimberley-DRR: synthesis, layout, checks and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all

ROOT := $(CURDIR)
THREADS ?= 4
export THREADS
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

# grades
# A grade is one build of the same RTL: its design description gives the
# lane count as a define, and it has its own outline, sign-off configuration
# and build folder, so the grades build side by side.
GRADES := wimberley_drr wimberley_drr_lanes3 wimberley_drr_lanes4
GRADE ?= wimberley_drr
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE must be one of $(GRADES))
endif
DESIGN := $(if $(filter wimberley_drr,$(GRADE)),design.json,designs/$(GRADE).json)
BUILD := build/$(GRADE)

design_field = $(shell python3 scripts/design_field.py $(DESIGN) $(1))
RTL_FILES ?= $(call design_field,files)
RTL_DEFINES := $(call design_field,defines)
export RTL_DEFINES
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
CONFIG := signoff/$(GRADE).toml

SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/wimberley_drr.v

FLOW_CONFIG ?= flow/config.mk
FLOW_WORK ?= $(ROOT)/$(BUILD)/flow
STAMPS := $(FLOW_WORK)/stamps
RESULTS := $(FLOW_WORK)/results/asap7/wimberley_drr/base
LOGS := $(FLOW_WORK)/logs/asap7/wimberley_drr/base
REPORTS := $(FLOW_WORK)/reports/asap7/wimberley_drr/base

# The placed design is the detailed placement's unless PLACE_STAGE=global,
# which takes the global placement's, with its scan chains stitched but
# before repair and legalization. CI checks that one.
PLACE_STAGE ?= detail
ifeq ($(PLACE_STAGE),detail)
PLACED_STAMP := $(STAMPS)/place.done
PLACED_ODB := $(RESULTS)/3_place.odb
PLACED_DEF := $(FLOW_WORK)/placed.def
PLACED_NETLIST := $(FLOW_WORK)/placed.v
else ifeq ($(PLACE_STAGE),global)
PLACED_STAMP := $(STAMPS)/globalplace.done
PLACED_ODB := $(RESULTS)/3_3_place_gp.odb
PLACED_DEF := $(FLOW_WORK)/global_placed.def
PLACED_NETLIST := $(FLOW_WORK)/global_placed.v
else
$(error PLACE_STAGE must be detail or global)
endif

.PHONY: picture views check-views check-views-faults all synth floorplan globalplace place cts route finish layout placed check-placed \
  check-floorplan check-floorplan-faults check-clock check-vt power-sources check-power-sources signoff-quick early crossings signoff ci clean FORCE
FORCE:

all: layout

# content stamps
# A stamp holds the hash of its inputs and is rewritten only when the hash
# changes, so a stage runs again after a real change and never after a touch.
quote = '$(subst ','\'',$(1))'

define content_stamp
	@mkdir -p $(@D)
	@{ $(foreach file,$(1),sha256sum $(file);) echo $(call quote,$(2)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

include tools/tools.mk

$(SYNTH_DIR)/inputs.hash: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

synth: $(SYNTH_NETLIST)

# layout stages
# A file of flow/ counts for the first stage whose hook names it, and for
# every stage after that. Files that no hook names count from the floorplan.
FLOW_STAGES := $(shell python3 scripts/flow_stages.py $(FLOW_CONFIG) 2>/dev/null)
stage_files = $(foreach pair,$(join $(addsuffix :,$(filter-out flow/%,$(FLOW_STAGES))),$(filter flow/%,$(FLOW_STAGES))),\
  $(if $(filter $(1):%,$(pair)),$(patsubst $(1):%,%,$(pair))))

FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* \
  DFFLQN*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*

# The layout repeats exactly only at one thread count, so it keeps its own.
LAYOUT_THREADS := 8

# the grade's outline, its only input to the layout scripts beside the netlist
GRADE_OUTLINE := flow/grades/$(GRADE).tcl

FLOW_SETTINGS := DESIGN_CONFIG=$(ROOT)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base \
  GRADE=$(GRADE) PROJECT_ROOT=$(ROOT) FUNC_SDC=$(ROOT)/$(FUNC_SDC) SHIFT_SDC=$(ROOT)/$(SHIFT_SDC) \
  SYNTH_NETLIST_FILES=$(ROOT)/$(SYNTH_NETLIST) OPENROAD_EXE=$(ROUTER) NUM_CORES=$(LAYOUT_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

# The netlist and SDC are put in place here, and make is told that they are
# up to date, so the flow never runs its own synthesis.
FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile $(FLOW_SETTINGS) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

$(STAMPS)/floorplan.hash: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) $(FUNC_SDC) $(SHIFT_SDC) $(GRADE_OUTLINE) $(sort $(FLOW_CONFIG) $(call stage_files,floorplan)),$(FLOW_SETTINGS))

$(STAMPS)/place.hash: $(STAMPS)/floorplan.hash FORCE
	$(call content_stamp,$< $(call stage_files,place))

$(STAMPS)/cts.hash: $(STAMPS)/place.hash FORCE
	$(call content_stamp,$< $(call stage_files,cts))

$(STAMPS)/route.hash: $(STAMPS)/cts.hash FORCE
	$(call content_stamp,$< $(call stage_files,route))

$(STAMPS)/finish.hash: $(STAMPS)/route.hash FORCE
	$(call content_stamp,$< $(call stage_files,finish))

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_*
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) floorplan
	touch $@

$(STAMPS)/globalplace.done: $(STAMPS)/floorplan.done $(STAMPS)/place.hash
	rm -f $(RESULTS)/[3-6]_*
	$(FLOW) 3_3_place_gp
	touch $@

$(STAMPS)/place.done: $(STAMPS)/globalplace.done
	rm -f $(RESULTS)/3_4_* $(RESULTS)/3_5_* $(RESULTS)/3_place.* $(RESULTS)/[4-6]_*
	$(FLOW) place
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/place.done $(STAMPS)/cts.hash
	rm -f $(RESULTS)/[4-6]_*
	$(FLOW) cts
	touch $@

$(STAMPS)/route.done: $(STAMPS)/cts.done $(STAMPS)/route.hash
	rm -f $(RESULTS)/[5-6]_*
	$(FLOW) route
	touch $@

$(STAMPS)/finish.done: $(STAMPS)/route.done $(STAMPS)/finish.hash
	rm -f $(RESULTS)/6_*
	$(FLOW) finish
	touch $@

floorplan globalplace place cts route finish: %: $(STAMPS)/%.done
layout: finish

# placed design as DEF and netlist
$(PLACED_DEF) $(PLACED_NETLIST) &: $(PLACED_STAMP) scripts/export_layout.tcl
	LAYOUT_ODB=$(PLACED_ODB) LAYOUT_DEF=$(PLACED_DEF) LAYOUT_NETLIST=$(PLACED_NETLIST) \
	  $(ROUTER_BATCH) scripts/export_layout.tcl > $(FLOW_WORK)/export.log 2>&1 \
	  || { tail -20 $(FLOW_WORK)/export.log; exit 1; }

placed: $(PLACED_DEF) $(PLACED_NETLIST)

# The files that CI makes once for a grade, before it runs the checks on them
# side by side. Each of those make calls takes them as -o.
.PHONY: ci-made
ci-made:
	@echo $(SYNTH_DIR)/inputs.hash $(SYNTH_NETLIST) $(PLACED_STAMP) $(PLACED_DEF) $(PLACED_NETLIST)

# constraints of both modes, macros and supplies of the placed design
check-placed: $(PLACED_STAMP)
	for mode in func shift; do \
	  PLACE_STAGE=$(PLACE_STAGE) LAYOUT_ODB=$(PLACED_ODB) MODE_SDC=constraints/$$mode.sdc CHECK_LOG=$(FLOW_WORK)/check_$$mode.sdc.log \
	    $(ROUTER_BATCH) scripts/check_placed.tcl > $(FLOW_WORK)/check_$$mode.log 2>&1 || true; \
	  grep -E '^FAIL|^placed design' $(FLOW_WORK)/check_$$mode.log | head -40; \
	done
	grep -q '^placed design: pass' $(FLOW_WORK)/check_func.log
	grep -q '^placed design: pass' $(FLOW_WORK)/check_shift.log

# floorplan and scan targets of the placed design
FLOORPLAN_CHECK = PLACE_STAGE=$(PLACE_STAGE) CHECK_OUTLINE=$(GRADE_OUTLINE) CHECK_DEF=$(PLACED_DEF) CHECK_NETLIST=$(RESULTS)/1_2_yosys.v CHECK_CONFIG=$(FLOW_CONFIG) \
  CHECK_CHAINS=$(RESULTS)/scan_chains.txt

check-floorplan: $(PLACED_DEF)
	$(FLOORPLAN_CHECK) openroad -no_init -exit scripts/check_floorplan.tcl

# the same check on copies of the placed design with planted faults
check-floorplan-faults: $(PLACED_DEF)
	PLACE_STAGE=$(PLACE_STAGE) CHECK_OUTLINE=$(GRADE_OUTLINE) tests/floorplan/run.sh $(PLACED_DEF) $(RESULTS)/1_2_yosys.v $(RESULTS)/scan_chains.txt $(FLOW_WORK)/floorplan_faults

# threshold voltage shares of the placed netlist
check-vt: $(PLACED_NETLIST)
	python3 scripts/vt_share.py $(PLACED_NETLIST)

# IR feed points
# The top's M8 straps cross the block's M7 straps at the pitch and offset
# that the plan gives under "Power grid".
M8_PITCH := 21.6
M8_OFFSET := 5.4
SOURCES := signoff/$(GRADE).sources.toml

power-sources: $(PLACED_DEF)
	python3 scripts/power_sources.py $(PLACED_DEF) $(M8_PITCH) $(M8_OFFSET) > $(SOURCES)

check-power-sources: $(PLACED_DEF)
	python3 scripts/power_sources.py $(PLACED_DEF) $(M8_PITCH) $(M8_OFFSET) > $(FLOW_WORK)/sources.toml
	diff $(SOURCES) $(FLOW_WORK)/sources.toml

# hand-off views: GDS, netlists, LEF, SPEF, Liberty and SDC
# VIEW_RESULTS can name the results of another routed layout, and
# VIEW_LAYOUT= then keeps make from building the flow's own first.
VIEWS ?= $(BUILD)/views
VIEW_RESULTS ?= $(RESULTS)
VIEW_LAYOUT ?= $(STAMPS)/finish.done
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_SCRIPTS := scripts/write_layout_views.tcl scripts/write_spef_views.tcl scripts/write_sdc_views.tcl \
  scripts/write_views.tcl scripts/raise_model_checks.py
VIEW_PLATFORM := $(FLOW_HOME)/platforms/asap7
corner_liberty = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(firstword $(sort $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))))) \
  $(LIBERTY_DIR)/fakeram_256x128.lib $(LIBERTY_DIR)/fakeram7_64x256.lib
export VIEW_LIBERTY_SS = $(strip $(call corner_liberty,SS))
export VIEW_LIBERTY_TT = $(strip $(call corner_liberty,TT))
export VIEW_LIBERTY_FF = $(strip $(call corner_liberty,FF))
VIEW_SETTINGS = LAYOUT_ODB=$(VIEW_RESULTS)/6_final.odb PLATFORM_DIR=$(VIEW_PLATFORM) VIEW_CORNERS='$(VIEW_CORNERS)'
view_run = $(ROUTER_BATCH) $(1) > $(VIEWS)/logs/$(2).log 2>&1 || { tail -20 $(VIEWS)/logs/$(2).log; exit 1; }

# The Liberty views come from the constraints without the input drivers,
# which would otherwise be counted into every arc of the model. Input checks
# that the model writer reads short of the block's own timing are raised to it
# (scripts/raise_model_checks.py).
views: $(VIEW_LAYOUT) $(VIEW_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC) doc/plan.rst
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs
	cp $(VIEW_RESULTS)/6_final.gds $(VIEWS)/wimberley_drr.gds
	cp $(VIEW_RESULTS)/scan_chains.txt $(VIEWS)/wimberley_drr_scan_chains.txt
	$(VIEW_SETTINGS) VIEW_NETLIST=$(VIEWS)/wimberley_drr.v VIEW_SIM_NETLIST=$(VIEWS)/wimberley_drr_sim.v \
	  VIEW_LEF=$(VIEWS)/wimberley_drr.lef $(call view_run,scripts/write_layout_views.tcl,layout)
	for corner in $(VIEW_CORNERS); do \
	  libraries=VIEW_LIBERTY_$$corner; \
	  $(VIEW_SETTINGS) VIEW_LIBERTY="$${!libraries}" VIEW_CORNER=$$corner VIEW_SPEF=$(VIEWS)/wimberley_drr_$$corner.spef \
	    $(call view_run,scripts/write_spef_views.tcl,spef_$$corner); \
	done
	for mode in $(VIEW_MODES); do \
	  $(VIEW_SETTINGS) MODE_SDC=constraints/$$mode.sdc VIEW_SDC=$(VIEWS)/wimberley_drr_$$mode.sdc \
	    VIEW_SPEF=$(VIEWS)/wimberley_drr_%CORNER%.spef VIEW_PLAN=doc/plan.rst \
	    $(call view_run,scripts/write_sdc_views.tcl,sdc_$$mode); \
	  grep -v set_driving_cell $(VIEWS)/wimberley_drr_$$mode.sdc > $(VIEWS)/logs/liberty_$$mode.sdc; \
	  for corner in $(VIEW_CORNERS); do \
	    libraries=VIEW_LIBERTY_$$corner; \
	    $(VIEW_SETTINGS) VIEW_LIBERTY="$${!libraries}" VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	      VIEW_SDC=$(VIEWS)/logs/liberty_$$mode.sdc VIEW_SPEF=$(VIEWS)/wimberley_drr_$$corner.spef \
	      VIEW_LIB=$(VIEWS)/wimberley_drr_$${mode}_$$corner.lib VIEW_CHECKS=$(VIEWS)/logs/checks_$${mode}_$$corner.tsv \
	      $(call view_run,scripts/write_views.tcl,liberty_$${mode}_$$corner); \
	    python3 scripts/raise_model_checks.py $(VIEWS)/wimberley_drr_$${mode}_$$corner.lib \
	      $(VIEWS)/logs/checks_$${mode}_$$corner.tsv > $(VIEWS)/logs/raise_$${mode}_$$corner.log 2>&1 \
	      || { cat $(VIEWS)/logs/raise_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done

# The views against one another, against the kit, and against the block's
# own timing at SS and FF, which the router works out afresh for each mode.
VIEW_CHECK = $(VIEWS)/check
VIEW_CHECK_CORNERS := SS FF
VIEW_CHECK_ARGUMENTS = --tech-lef $(VIEW_PLATFORM)/lef/asap7_tech_1x_201209.lef --kit-liberty $(LIBERTY_DIR) \
  --router '$(ROUTER_BATCH)' $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CHECK_CORNERS),\
  --timing $(mode)_$(corner)=$(VIEW_CHECK)/ports_$(mode)_$(corner).tsv))

check-views:
	rm -rf $(VIEW_CHECK)
	mkdir -p $(VIEW_CHECK)
	for mode in $(VIEW_MODES); do \
	  grep -v set_driving_cell $(VIEWS)/wimberley_drr_$$mode.sdc > $(VIEW_CHECK)/$$mode.sdc; \
	  for corner in $(VIEW_CHECK_CORNERS); do \
	    libraries=VIEW_LIBERTY_$$corner; \
	    LAYOUT_ODB=$(VIEW_RESULTS)/6_final.odb PLATFORM_DIR=$(VIEW_PLATFORM) CHECK_CORNER=$$corner \
	      CHECK_LIBERTY="$${!libraries}" CHECK_SDC=$(VIEW_CHECK)/$$mode.sdc \
	      CHECK_TIMING=$(VIEW_CHECK)/ports_$${mode}_$$corner.tsv $(ROUTER_BATCH) scripts/port_timing.tcl \
	      > $(VIEW_CHECK)/ports_$${mode}_$$corner.log 2>&1 || { tail -20 $(VIEW_CHECK)/ports_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	python3 scripts/check_views.py --views $(VIEWS) --work $(VIEW_CHECK) $(VIEW_CHECK_ARGUMENTS) \
	  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CHECK_CORNERS),--timing-log $(VIEW_CHECK)/ports_$(mode)_$(corner).log))

# the same check on copies of the views with planted faults
check-views-faults:
	tests/views/run.sh $(VIEWS) $(VIEWS)/faults $(VIEW_CHECK_ARGUMENTS)

# worst setup path from every input port at SS, with its depth in cells,
# on the routed database unless PORT_PATHS_ODB names another
PORT_PATHS_ODB ?= $(RESULTS)/6_final.odb
PORT_PATHS := $(FLOW_WORK)/port_paths.txt

.PHONY: port-paths
port-paths:
	LAYOUT_ODB=$(PORT_PATHS_ODB) PLATFORM_DIR=$(VIEW_PLATFORM) PROJECT_ROOT=$(ROOT) CHECK_LIBERTY="$(VIEW_LIBERTY_SS)" \
	  PORT_PATHS=$(PORT_PATHS) $(ROUTER_BATCH) scripts/port_paths.tcl > $(FLOW_WORK)/port_paths.log 2>&1 \
	  || { tail -20 $(FLOW_WORK)/port_paths.log; exit 1; }
	cat $(PORT_PATHS)

# project checks: scan shift, four-state reset, budgets
# The scan shift and the budgets read the placed design unless SCAN_NETLIST,
# BUDGET_DEF and BUDGET_NETLIST name the routed one.
include tools/checks.mk
include eco/source.mk
include eco/frozen.mk

.PHONY: scan-shift scan-shift-faults xcheck xcheck-faults budgets budgets-faults bench-inside bench-faults \
  bench-extra bench-extra-faults bench-early bench-early-faults

KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef
BENCH_MODELS := $(sort $(wildcard tb/models/*.sv))

SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_CHAINS := $(RESULTS)/scan_chains.txt
SCAN_DIR := $(BUILD)/scan

scan-shift: $(SCAN_NETLIST)
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --models $(KIT_MODELS) \
	  --out $(SCAN_DIR) > $(SCAN_DIR)/trace.log || { tail -5 $(SCAN_DIR)/trace.log; exit 1; }
	tail -1 $(SCAN_DIR)/trace.log
	$(SCAN_SIMULATE) -f $(SCAN_DIR)/run.f > $(SCAN_DIR)/sim.log 2>&1 || { tail -25 $(SCAN_DIR)/sim.log; exit 1; }
	tail -1 $(SCAN_DIR)/sim.log
	grep -q '^scan shift: pass' $(SCAN_DIR)/sim.log

scan-shift-faults: $(SCAN_NETLIST)
	SIMULATE='$(SCAN_SIMULATE)' tests/scan/run.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(KIT_MODELS) $(SCAN_DIR)/faults

XCHECK_DIR := $(BUILD)/xcheck
XCHECK_SOURCES = $(RTL_FILES) $(BENCH_MODELS) tests/xcheck/xcheck_tb.sv

xcheck:
	mkdir -p $(XCHECK_DIR)
	$(XCHECK_SIMULATE) $(addprefix -D,$(RTL_DEFINES)) --top xcheck_tb $(XCHECK_SOURCES) > $(XCHECK_DIR)/sim.log 2>&1 \
	  || { tail -25 $(XCHECK_DIR)/sim.log; exit 1; }
	grep '^xcheck:' $(XCHECK_DIR)/sim.log
	grep -q '^xcheck: pass' $(XCHECK_DIR)/sim.log

xcheck-faults:
	SIMULATE='$(XCHECK_SIMULATE) $(addprefix -D,$(RTL_DEFINES))' tests/xcheck/run.sh $(XCHECK_DIR)/faults $(XCHECK_SOURCES)

BUDGET_DEF ?= $(PLACED_DEF)
BUDGET_NETLIST ?= $(PLACED_NETLIST)
BUDGET_DIR := $(BUILD)/budgets
BUDGET_INPUTS = $(RESULTS)/2_floorplan.def $(RESULTS)/1_2_yosys.v $(BUDGET_DEF) $(BUDGET_NETLIST) $(KIT_LEFS)

budgets: $(BUDGET_DEF) $(BUDGET_NETLIST)
	mkdir -p $(BUDGET_DIR)
	python3 scripts/budgets.py --floorplan $(RESULTS)/2_floorplan.def --synth $(RESULTS)/1_2_yosys.v \
	  --layout $(BUDGET_DEF) --netlist $(BUDGET_NETLIST) --lef-dir $(KIT_LEFS) | tee $(BUDGET_DIR)/budgets.txt

budgets-faults: $(BUDGET_DEF) $(BUDGET_NETLIST)
	tests/budgets/run.sh $(BUDGET_INPUTS) $(BUDGET_DIR)/faults

# The bench's shadow and ingress checks read probes inside the design, which
# the sign-off bench may not hold, so they run here, with +inside.
BENCH_DIR := $(BUILD)/bench

bench-inside:
	tests/inside/run.sh $(DESIGN) $(BENCH_DIR)/inside

# the same bench on copies of the RTL with planted faults
bench-faults: bench-inside
	tests/bench/run.sh $(DESIGN) $(BENCH_DIR)/faults

# checks beside the bench: DR-13, the rising-row stream of DR-14 and link
# resets in a model case (tests/extra), and the same on bad inputs
bench-extra:
	tests/extra/run.sh $(DESIGN) $(BENCH_DIR)/extra

bench-extra-faults:
	tests/extra/run.sh $(DESIGN) $(BENCH_DIR)/extra faults

# checks of the early launch and merge fence beside the bench (tests/early),
# and the same on bad inputs. DESIGN may name another design description,
# such as the four-lane one, which gets a work folder of its own.
EARLY_DIR = $(BENCH_DIR)/early/$(basename $(notdir $(DESIGN)))

bench-early:
	tests/early/run.sh $(DESIGN) $(EARLY_DIR)

bench-early-faults:
	tests/early/run.sh $(DESIGN) $(EARLY_DIR) faults

# sign-off
signoff-quick:
	signoff run -j $(THREADS) $(CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/quick

early: $(PLACED_DEF)
	signoff run -j $(THREADS) $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# the [[crossing]] entries against the placed netlist, before any routing
crossings: $(PLACED_DEF)
	signoff run -j $(THREADS) $(CONFIG) --only crossings -D layout=$(PLACED_DEF) --out $(BUILD)/signoff/crossings

# The whole sign-off: the command on the routed design, then the project's
# own checks on it. Every part runs, and any failure fails the target.
FINAL_NETLIST := $(RESULTS)/6_final.v
FINAL_DEF := $(RESULTS)/6_final.def

# clock targets of the specification: insertion, skew and the skew schedule
check-clock: $(FINAL_DEF)
	CHECK_DEF=$(FINAL_DEF) $(ROUTER_BATCH) scripts/check_clock.tcl

# the clock check on planted faults of the routed layout
.PHONY: check-clock-faults
check-clock-faults: $(FINAL_DEF)
	tests/clock/run.sh $(FINAL_DEF) $(BUILD)/clock_faults

PROJECT_CHECKS := check-floorplan check-clock check-views xcheck bench-inside bench-extra bench-early \
  'scan-shift SCAN_NETLIST=$(FINAL_NETLIST)' 'budgets BUDGET_DEF=$(FINAL_DEF) BUDGET_NETLIST=$(FINAL_NETLIST)'

# layout picture for the README, drawn from the routed DEF
# doc/layout.png for the two-lane grade, doc/layout_lanes3.png and so on for
# the others
PICTURE := doc/layout$(patsubst wimberley_drr%,%,$(GRADE)).png
picture: $(FINAL_DEF)
	LAYOUT_DEF=$(FINAL_DEF) LAYOUT_PICTURE=$(PICTURE) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/picture.tcl > $(FLOW_WORK)/picture.log 2>&1 \
	  || { tail -20 $(FLOW_WORK)/picture.log; exit 1; }

# SIGNOFF_ARGS=--record writes runs/signoff.csv in the same run. make
# signoff lays out every grade side by side, then signs them off one at a
# time, since one sign-off run takes most of the memory.
SIGNOFF_ARGS ?=

.PHONY: layouts signoff-grade
layouts:
	mkdir -p build; pids=(); \
	for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory layout GRADE=$$grade > build/layout_$$grade.log 2>&1 & pids+=($$!); \
	done; \
	status=0; for pid in $${pids[@]}; do wait $$pid || status=1; done; \
	for grade in $(GRADES); do tail -3 build/layout_$$grade.log; done; \
	exit $$status

# Release 1.4 signs off the ECO'd grades. The bases are the release 1.2
# layouts, whose routed DEFs each ECO checks against release 1.2's hashes;
# signoff-base signs off the bases themselves.
signoff: layouts
	$(MAKE) --no-print-directory eco-source
	mkdir -p build; pids=(); \
	for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory eco GRADE=$$grade > build/eco_$$grade.log 2>&1 & pids+=($$!); \
	done; \
	status=0; for pid in $${pids[@]}; do wait $$pid || status=1; done; \
	for grade in $(GRADES); do tail -3 build/eco_$$grade.log; done; \
	for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory eco-signoff-grade GRADE=$$grade || status=1; \
	done; \
	exit $$status

.PHONY: signoff-base
signoff-base: layouts
	status=0; \
	for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory signoff-grade GRADE=$$grade || status=1; \
	done; \
	exit $$status

signoff-grade: layout views
	status=0; \
	signoff run -j $(THREADS) $(CONFIG) $(SIGNOFF_ARGS) || status=1; \
	results=""; \
	for check in $(PROJECT_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then result=pass; else result=fail; status=1; fi; \
	  results="$$results$${check%% *}: $$result"$$'\n'; \
	done; \
	echo "project checks of $(GRADE):"; echo -n "$$results"; \
	exit $$status

ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)

# Murphi models of the link messages and the tracker pipeline, outside CI
# (needs rumur from Debian's packages)
.PHONY: model
model:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) --no-print-directory -C model/murphi all

# busy and waiting cycles per resource on the workload at 2, 3 and 4 lanes,
# outside CI (runs/009_throughput)
.PHONY: throughput
throughput:
	mkdir -p build/throughput
	tests/throughput/run.sh build/throughput | tee build/throughput/summary.txt

# release 1.4: the patched copy and the ECO on each grade's routed base
include eco/layout.mk
