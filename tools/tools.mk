# Binnacle-CHE tool commands

BUILD ?= build/che
SYNTH_DIR ?= $(BUILD)/synth
PNR_DIR ?= $(BUILD)/pnr
LOG_DIR ?= $(BUILD)/logs
SYNTH_THREADS ?= 8
PNR_THREADS ?= 8
EQUIV_THREADS ?= 4
SIM_THREADS ?= 4
SIM_SEED ?= 1

PLATFORM ?= /opt/orfs/flow/platforms/asap7
LIB_DIR = $(PLATFORM)/lib/NLDM

# RTL in design.json order, else the package first
DESIGN_FILES = python3 -c 'import json, sys; print(" ".join(json.load(open("design.json"))[sys.argv[1]]))'
RTL ?= $(or $(shell $(DESIGN_FILES) files 2>/dev/null),rtl/che_pkg.sv $(filter-out rtl/che_pkg.sv,$(wildcard rtl/*.sv)))

# SS Liberty of the cells and macros, as synthesis reads them
SS_LIBS = $(foreach vt,LVT RVT SLVT,\
    $(foreach group,SIMPLE INVBUF AO OA,$(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))))\
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS = $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeram_32x46,$(LIB_DIR)/$(macro).lib)
LIBS = $(SS_LIBS) $(MACRO_LIBS)

.PHONY: synth unit-% equiv pnr $(addprefix pnr-,floorplan pdn place cts route eco finish) sim scan-flush

# Synthesis
synth: $(SYNTH_DIR)/che.v

$(SYNTH_DIR)/che.v: $(RTL) constraints/che_func.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl che $(SYNTH_DIR) constraints/che_func.sdc $(RTL) \
	    2>&1 | tee $(SYNTH_DIR)/synth.log
	test -s $@

# One unit alone, at 680 ps with ports at a fifth of the period
unit-%:
	mkdir -p $(BUILD)/units/$*
	SYNTH_THREADS=4 gatesyn tools/synth.tcl $* $(BUILD)/units/$* - $(RTL) 2>&1 | tee $(BUILD)/units/$*/synth.log

# Equivalence of the synthesized netlist with the RTL
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the real build
# folder with its inputs one level down.
EQUIV_DIR = $(shell realpath -m $(BUILD))/equiv

equiv: $(SYNTH_DIR)/che.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top che $(addprefix --lib ,$(LIBS)) -o $(EQUIV_DIR)/in/ref.v \
	    --findings $(EQUIV_DIR)/in/findings.txt $(RTL)
	cp $(SYNTH_DIR)/che.v $(EQUIV_DIR)/in/che.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(foreach lib,$(LIBS),'$(lib)',)|; s|,]|]|; s|@THREADS@|$(EQUIV_THREADS)|" \
	    tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml

# Place and route, one stage a run, each from the database of the one before
pnr: pnr-finish

pnr-floorplan: $(SYNTH_DIR)/che.v
pnr-pdn: pnr-floorplan
pnr-place: pnr-pdn
pnr-cts: pnr-place
pnr-route: pnr-cts
pnr-eco: pnr-route
pnr-finish: pnr-eco

pnr-%:
	mkdir -p $(LOG_DIR) $(PNR_DIR)
	FLOW_HOOKS=tools/hooks laypnr -threads $(PNR_THREADS) -exit -log $(LOG_DIR)/$*.log flow/$*.tcl

# Bench runs, one for each plusargs entry of design.json
BENCH_FIELD = python3 -c 'import json, sys; value = json.load(open("design.json"))["bench"][sys.argv[1]]; \
    print(value if isinstance(value, str) else sys.argv[2].join(value))'

sim:
	$(BENCH_FIELD) plusargs '\n' | while read -r args; do \
	    echo "sim: $$args"; \
	    poppy sim $(RTL) $$($(BENCH_FIELD) files ' ') --top $$($(BENCH_FIELD) top ' ') \
	        --seed $(SIM_SEED) --threads $(SIM_THREADS) $$args +period_ns=0.68 || exit 1; \
	done

# Scan flush of a stitched netlist
SCAN_NETLIST ?= $(PNR_DIR)/che.v
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.txt

scan-flush:
	SCAN_SIM='poppy sim -f {files} --top {top} --seed $(SIM_SEED) --threads $(SIM_THREADS)' \
	    python3 tests/scan/scan_flush.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(BUILD)/scan_flush
