# ECO of release 1.3 on a grade's routed base
# The base is the release 1.2 layout, rebuilt from the frozen files. Its
# routed DEF must equal the release 1.2 record's (eco/base.sha256) before
# any ECO step runs on it. The ECO runs as the final step of a flow variant
# of its own, which starts from a copy of the base's final database and
# writes its database, DEF, netlist and GDS under results/.../eco1.

ECO_VARIANT := eco1
ECO_RESULTS := $(FLOW_WORK)/results/asap7/wimberley_drr/$(ECO_VARIANT)
ECO_STAMP := $(FLOW_WORK)/stamps/$(ECO_VARIANT).done
ECO_NETLIST := build/eco1/src/build/$(GRADE)/synth/wimberley_drr.v
ECO_SCRIPTS := flow/eco.tcl scripts/eco_cones.py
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

eco: $(ECO_STAMP)
