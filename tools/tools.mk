# Tools, and the rules that name them

SYNTHESIS := gatesyn
ROUTER := /usr/local/bin/laypnr
EQUIVALENCE := eqcheck
SIMULATOR := poppy

ROUTER_BATCH = $(ROUTER) -exit -no_init -threads $(THREADS)

.PHONY: tools
tools:
	$(SYNTHESIS) --version | tail -1
	$(ROUTER) -version
	$(EQUIVALENCE) --version
	$(SIMULATOR) --version
	signoff --version
	verilator --version

# Liberty at the slow corner. RVT comes first and sets the units and the
# flops; LVT and SLVT are there for the paths that need them. The macros'
# views come last.
LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY_FILES := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(sort $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))) \
  $(LIBERTY_DIR)/fakeram_256x128.lib $(LIBERTY_DIR)/fakeram7_64x256.lib
export LIBERTY_FILES

# synthesis
SYNTH_INPUTS = $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl /opt/signoff/sdc.tcl
SYNTH_SETTINGS = $(RTL_DEFINES) $(shell $(SYNTHESIS) --version 2>/dev/null | tail -1) $(LIBERTY_FILES)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.hash
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIS) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(SYNTH_DIR)/synth.log || true

# equivalence of the placed netlist with the RTL
# The checker refuses paths through a link and inputs in its own folder, so
# it runs in the real folder with its inputs one level down. A read past the
# end of an array in the RTL fails the target, since the proof would then
# need golden_x: dont_care. The proof always runs with golden_x free, so the
# x of a memory's write data when no port writes must not matter either.
EQUIV_DIR := $(BUILD)/equivalence

$(EQUIV_DIR)/in/ref.v: $(SYNTH_DIR)/inputs.hash
	rm -rf $(EQUIV_DIR)/in
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTHESIS) ref --top wimberley_drr $(addprefix -D ,$(RTL_DEFINES)) $(addprefix --lib ,$(LIBERTY_FILES)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $@ $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

equivalence: $(PLACED_NETLIST) $(SYNTH_NETLIST) $(EQUIV_DIR)/in/ref.v tools/equivalence.yaml
	rm -rf $(EQUIV_DIR)/in/stages $(EQUIV_DIR)/report.json
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	python3 tools/drop_ports.py scan_out < $(PLACED_NETLIST) > $(EQUIV_DIR)/in/net.v
	sed -e "s|@LIBS@|$(foreach lib,$(LIBERTY_FILES),'$(lib)',)|; s|,\]|]|" tools/equivalence.yaml > $(EQUIV_DIR)/job.yaml
	grep '^x ' $(EQUIV_DIR)/in/ref.findings || true
	if grep -q 'can pass the end' $(EQUIV_DIR)/in/ref.findings; then \
	  grep 'can pass the end' $(EQUIV_DIR)/in/ref.findings; \
	  echo "the RTL leaves these values open"; exit 1; \
	fi
	grep -q '^golden_x: free' $(EQUIV_DIR)/job.yaml
	cd $$(readlink -f $(EQUIV_DIR)); \
	  status=0; $(EQUIVALENCE) --config job.yaml > run.log 2>&1 || status=$$?; \
	  grep -v 'search is at work' run.log | tail -4; echo "equivalence exit $$status"; exit $$status

.PHONY: equivalence

# The same proof for the synthesized netlist, before any layout step, as the
# patched copy of an ECO has no layout of its own. It shares the reference.
EQUIV_SYNTH_DIR := $(BUILD)/equivalence_synth

equivalence-synth: $(SYNTH_NETLIST) $(EQUIV_DIR)/in/ref.v tools/equivalence.yaml
	rm -rf $(EQUIV_SYNTH_DIR)
	mkdir -p $(EQUIV_SYNTH_DIR)/in
	cp $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/ref.v.boxes $(EQUIV_SYNTH_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQUIV_SYNTH_DIR)/in/stages
	python3 tools/drop_ports.py scan_out < $(SYNTH_NETLIST) > $(EQUIV_SYNTH_DIR)/in/net.v
	sed -e "s|@LIBS@|$(foreach lib,$(LIBERTY_FILES),'$(lib)',)|; s|,\]|]|" tools/equivalence.yaml > $(EQUIV_SYNTH_DIR)/job.yaml
	if grep -q 'can pass the end' $(EQUIV_DIR)/in/ref.findings; then \
	  grep 'can pass the end' $(EQUIV_DIR)/in/ref.findings; \
	  echo "the RTL leaves these values open"; exit 1; \
	fi
	grep -q '^golden_x: free' $(EQUIV_SYNTH_DIR)/job.yaml
	cd $$(readlink -f $(EQUIV_SYNTH_DIR)); \
	  status=0; $(EQUIVALENCE) --config job.yaml > run.log 2>&1 || status=$$?; \
	  grep -v 'search is at work' run.log | tail -4; echo "equivalence exit $$status"; exit $$status

.PHONY: equivalence-synth
