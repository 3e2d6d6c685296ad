# ECO on a grade's routed base
# The base is the release 1.2 layout, rebuilt from the frozen files. Its
# routed DEF must equal the release 1.2 record's (eco/base.sha256) before
# any ECO step runs on it. The ECO runs as the final step of a flow variant
# of its own, which starts from a copy of the base's final database and
# writes its database, DEF, netlist and GDS under results/.../eco1.

ECO_VARIANT := eco1
ECO_RESULTS := $(FLOW_WORK)/results/asap7/wimberley_drr/$(ECO_VARIANT)
ECO_STAMP := $(FLOW_WORK)/stamps/$(ECO_VARIANT).done
ECO_NETLIST := build/eco1/src/build/$(GRADE)/synth/wimberley_drr.v
ECO_SCRIPTS := flow/eco.tcl flow/eco_timing.tcl flow/eco_hold.tcl scripts/eco_cones.py
BASE_DEF := $(BUILD)/flow/results/asap7/wimberley_drr/base/6_final.def

ECO_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  $(subst FLOW_VARIANT=base,FLOW_VARIANT=$(ECO_VARIANT),$(FLOW_SETTINGS)) \
  PRE_FINAL_REPORT_TCL=$(ROOT)/flow/eco.tcl

.PHONY: eco-base-check eco eco-views
eco-base-check: $(STAMPS)/finish.done
	@expected=$$(grep " $(BASE_DEF)$$" eco/base.sha256 | cut -d' ' -f1 || true); \
	actual=$$(sha256sum $(BASE_DEF) | cut -d' ' -f1); \
	if [ -z "$$expected" ]; then echo "eco/base.sha256 has no line for $(BASE_DEF)"; exit 1; fi; \
	if [ "$$expected" != "$$actual" ]; then \
	  echo "the rebuilt base of $(GRADE) differs from release 1.2 ($$actual, not $$expected): no ECO on it"; exit 1; \
	fi; \
	echo "base of $(GRADE): routed DEF equals release 1.2's ($$actual)"

$(STAMPS)/eco1.hash: $(STAMPS)/finish.done FORCE
	$(call content_stamp,$(FINAL_DEF) $(ECO_NETLIST) $(ECO_SCRIPTS) $(FLOW_CONFIG) flow/setup.tcl)

$(ECO_STAMP): $(STAMPS)/eco1.hash
	$(MAKE) --no-print-directory eco-base-check
	rm -rf $(ECO_RESULTS) $(FLOW_WORK)/logs/asap7/wimberley_drr/$(ECO_VARIANT) $(FLOW_WORK)/reports/asap7/wimberley_drr/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_FLOW) do-6_final.sdc do-6_report do-gds
	touch $@


# the patched netlist first, then the ECO on the base
# ECOs of several grades side by side share the copy, so one at a time
# brings it up to date.
eco:
	mkdir -p build/eco1
	flock build/eco1/source.lock $(MAKE) --no-print-directory eco-source
	$(ECO_MAKE) synth
	$(MAKE) --no-print-directory $(ECO_STAMP)

# hand-off views and the project's checks of the ECO'd layout
ECO_VIEWS := $(BUILD)/views_eco1
ECO_DEF := $(ECO_RESULTS)/6_final.def
ECO_FINAL_NETLIST := $(ECO_RESULTS)/6_final.v
ECO_CHAINS := $(ECO_RESULTS)/scan_chains.txt
ECO_CONFIG := signoff/$(GRADE)-eco1.toml

.PHONY: eco-check-views eco-check-floorplan eco-check-clock eco-check-clock-faults eco-scan-shift eco-budgets \
  eco-picture eco-signoff-grade

eco-views: $(ECO_STAMP)
	$(MAKE) --no-print-directory views VIEWS=$(ECO_VIEWS) VIEW_RESULTS=$(ECO_RESULTS) VIEW_LAYOUT=

eco-check-views:
	$(MAKE) --no-print-directory check-views VIEWS=$(ECO_VIEWS) VIEW_RESULTS=$(ECO_RESULTS)

# The starting utilization still counts the base's synthesized netlist,
# since the outline was sized from it.
eco-check-floorplan: $(ECO_STAMP)
	PLACE_STAGE=detail CHECK_OUTLINE=$(GRADE_OUTLINE) CHECK_DEF=$(ECO_DEF) CHECK_NETLIST=$(RESULTS)/1_2_yosys.v \
	  CHECK_CONFIG=$(FLOW_CONFIG) CHECK_CHAINS=$(ECO_CHAINS) openroad -no_init -exit scripts/check_floorplan.tcl

eco-check-clock: $(ECO_STAMP)
	CHECK_DEF=$(ECO_DEF) $(ROUTER_BATCH) scripts/check_clock.tcl

eco-check-clock-faults: $(ECO_STAMP)
	tests/clock/run.sh $(ECO_DEF) $(BUILD)/clock_faults_eco1

eco-scan-shift: $(ECO_STAMP)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_FINAL_NETLIST) SCAN_CHAINS=$(ECO_CHAINS) \
	  SCAN_DIR=$(BUILD)/scan_eco1

eco-budgets: $(ECO_STAMP)
	$(MAKE) --no-print-directory budgets BUDGET_DEF=$(ECO_DEF) BUDGET_NETLIST=$(ECO_FINAL_NETLIST) \
	  BUDGET_DIR=$(BUILD)/budgets_eco1

# The spare clusters are marked, since at the picture's scale a cluster is
# a few pixels.
eco-picture: $(ECO_STAMP)
	LAYOUT_DEF=$(ECO_DEF) LAYOUT_PICTURE=doc/layout$(patsubst wimberley_drr%,%,$(GRADE))_eco1.png \
	  LAYOUT_MARKS='spare*_tie' QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/picture.tcl > $(FLOW_WORK)/picture_eco1.log 2>&1 \
	  || { tail -20 $(FLOW_WORK)/picture_eco1.log; exit 1; }

# The checks beside the patched bench run in the copy; the sign-off run
# above already holds its bench, coverage and mutants.
ECO_PROJECT_CHECKS := eco-check-floorplan eco-check-clock eco-check-clock-faults eco-check-views \
  $(foreach part,bench-inside bench-extra bench-early xcheck cull-case credit-case equivalence-synth,'eco-function-part ECO_PART=$(part)') \
  eco-scan-shift eco-budgets

eco-signoff-grade: eco eco-views
	status=0; \
	signoff run -j $(THREADS) $(ECO_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	results=""; \
	for check in $(ECO_PROJECT_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then result=pass; else result=fail; status=1; fi; \
	  results="$$results$${check##*=}: $$result"$$'\n'; \
	done; \
	echo "project checks of $(GRADE)-eco1:"; echo -n "$$results"; \
	exit $$status
