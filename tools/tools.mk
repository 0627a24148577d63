# Binnacle-CHE tool commands

BUILD ?= build/che
SYNTH_DIR ?= $(BUILD)/synth
PNR_DIR ?= $(BUILD)/pnr
LOG_DIR ?= $(BUILD)/logs

# Point the layout scripts at this build
export CHE_NETLIST = $(SYNTH_DIR)/che.v
export CHE_RESULTS = $(PNR_DIR)
SYNTH_THREADS ?= 8
PNR_THREADS ?= 8
EQUIV_THREADS ?= 3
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

.PHONY: synth unit-% equiv equiv-units pnr $(addprefix pnr-,floorplan pdn place cts route eco finish) sim scan-flush layout-checks xprop request-monitor FORCE

include tools/short_reset.mk
include tools/benches.mk

# Synthesis, redone when the content of its inputs changes
STAMP = scripts/stamp
STAMP_DIR = $(BUILD)/stamps
FORCE:

synth: $(SYNTH_DIR)/che.v

$(STAMP_DIR)/synth: FORCE
	@$(STAMP) $@ $(RTL) constraints/che_func.sdc tools/synth.tcl

$(SYNTH_DIR)/che.v: $(STAMP_DIR)/synth
	mkdir -p $(SYNTH_DIR)
	SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl che $(SYNTH_DIR) constraints/che_func.sdc $(RTL) \
	    2>&1 | tee $(SYNTH_DIR)/synth.log
	test -s $@

# One unit alone, at UNIT_PERIOD_PS (the 1.6 GHz grade's 625 by default) with ports at a fifth of the period
UNIT_PERIOD_PS ?= 625

unit-%:
	mkdir -p $(BUILD)/units/$*
	UNIT_PERIOD_PS=$(UNIT_PERIOD_PS) SYNTH_THREADS=4 gatesyn tools/synth.tcl $* $(BUILD)/units/$* - $(RTL) \
	    2>&1 | tee $(BUILD)/units/$*/synth.log

# Equivalence of the routed netlist, flat, against the RTL. The scan outputs leave both designs, since the
# RTL ties them low, and scan_en and scan_mode are held at 0.
EQUIV_NETLIST ?= $(PNR_DIR)/che.v
EQUIV_VIA ?=

equiv:
	mkdir -p $(BUILD)
	printf '%s\n' $(LIBS) > $(BUILD)/equiv_libs.txt
	python3 tools/equiv_flat.py --out $(shell realpath -m $(BUILD))/equiv_flat --libs $(BUILD)/equiv_libs.txt \
	    --netlist $(EQUIV_NETLIST) --stages $(SYNTH_DIR)/stages --threads $(EQUIV_THREADS) \
	    $(if $(EQUIV_VIA),--via $(EQUIV_VIA)) $(RTL)

# Equivalence, unit by unit
# The top is proved with its children as boxes, then each child alone with the parameters that the top gives
# it. Each unit is synthesized afresh with the settings of synth.tcl, so the flat netlist of synth is not the
# one compared. eqcheck refuses a path through a symbolic link and inputs in its own folder, so every job runs
# in the real build folder with its inputs one level down.
EQUIV_DIR = $(shell realpath -m $(BUILD))/equiv
space := $(subst ,, )
comma := ,
EQUIV_BOXES = che_reset_sync che_intake che_ring che_refit che_atom_out che_seq che_xbar che_lane che_peak

equiv-units:
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)
	printf '%s\n' $(LIBS) > $(EQUIV_DIR)/libs.txt
	python3 tools/equiv_units.py --out $(EQUIV_DIR) --libs $(EQUIV_DIR)/libs.txt --threads $(EQUIV_THREADS) \
	    --boxes $(subst $(space),$(comma),$(EQUIV_BOXES)) $(RTL)

# Place and route, one stage a run, each from the database of the one before. A stage is redone when the
# content of its script, the shared settings or its input database changes.
FLOW_COMMON = flow/common.tcl flow/settings.tcl constraints/che_func.sdc constraints/che_flow.sdc \
    $(wildcard tools/hooks/*.tcl)
LAYOUT = FLOW_HOOKS=tools/hooks laypnr -threads $(PNR_THREADS) -exit

define layout_stage
$$(STAMP_DIR)/$(1): FORCE $(2)
	@$$(STAMP) $$@ $(2) flow/$(1).tcl $$(FLOW_COMMON) $(4)

$$(PNR_DIR)/$(3).odb: $$(STAMP_DIR)/$(1)
	mkdir -p $$(LOG_DIR) $$(PNR_DIR)
	$$(LAYOUT) -log $$(LOG_DIR)/$(1).log flow/$(1).tcl
	test -s $$@

pnr-$(1): $$(PNR_DIR)/$(3).odb
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_DIR)/che.v,2_floorplan,flow/scan_swap.tcl flow/pin_placement.tcl))
$(eval $(call layout_stage,pdn,$(PNR_DIR)/2_floorplan.odb,3_pdn,))
$(eval $(call layout_stage,place,$(PNR_DIR)/3_pdn.odb,4_place,flow/scan_stitch.tcl flow/spares.tcl))
$(eval $(call layout_stage,cts,$(PNR_DIR)/4_place.odb,5_cts,))
$(eval $(call layout_stage,route,$(PNR_DIR)/5_cts.odb,6_route,))
$(eval $(call layout_stage,eco,$(PNR_DIR)/6_route.odb,7_eco,))
$(eval $(call layout_stage,finish,$(PNR_DIR)/7_eco.odb,8_final,flow/ir_drop.tcl))

pnr: pnr-finish

# Layout checks of the project's own, on saved stages. The clock check needs a stage with the tree built.
CHECK_STAGE ?= 8_final
CLOCK_STAGE ?= $(CHECK_STAGE)

layout-checks:
	mkdir -p $(LOG_DIR)
	CHECK_STAGE=$(CHECK_STAGE) $(LAYOUT) -log $(LOG_DIR)/floorplan_check.log tests/flow/floorplan_check.tcl
	CHECK_STAGE=$(CLOCK_STAGE) $(LAYOUT) -log $(LOG_DIR)/clock_check.log tests/flow/clock_check.tcl
	CHECK_STAGE=4_1_global $(LAYOUT) -log $(LOG_DIR)/crossbar_check.log tests/flow/crossbar_check.tcl

# Plant a fault of the layout checks in a copy of the build: FAULT_SCRIPT edits a saved stage in place
.PHONY: fault-stage
fault-stage:
	mkdir -p $(LOG_DIR)
	$(LAYOUT) -log $(LOG_DIR)/fault_stage.log $(FAULT_SCRIPT)

# Top-level timing of the hand-off views, one session for each corner and mode
VIEWS_TIMER = laypnr -threads 2 -exit -log {log} {script}

# Write a placed or routed stage as DEF for other tools
stage-def-%:
	echo 'read_db $(PNR_DIR)/$*.odb; write_def $(PNR_DIR)/$*.def' > $(PNR_DIR)/write_def.tcl
	laypnr -exit $(PNR_DIR)/write_def.tcl

# Four-state reset check
xprop:
	mkdir -p $(BUILD)/xprop
	grep -v che_tb.sv tb/che_tb.f > $(BUILD)/xprop/files.f
	echo tests/xprop/che_xprop_tb.sv >> $(BUILD)/xprop/files.f
	poppy sim -f $(BUILD)/xprop/files.f --top che_xprop_tb --seed $(SIM_SEED) 2>&1 | tee $(BUILD)/xprop/run.log
	grep -q '^XPROP PASS' $(BUILD)/xprop/run.log

# Bench runs, one for each plusargs entry of design.json, at SIM_PERIOD_NS. The 1.6 GHz grade runs at
# 0.624 ns, so that its core clock drifts against ring_clk's 5 ns.
SIM_PERIOD_NS ?= 0.68
SIM_DESIGN ?= design.json
BENCH_FIELD = python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))["bench"][sys.argv[2]]; \
    print(value if isinstance(value, str) else "\n".join(value))' $(SIM_DESIGN)

# Each run passes only when its log ends with BENCH PASS and holds no BENCH FAIL, since the simulator's exit
# code does not follow the bench's verdict
sim:
	mkdir -p $(BUILD)/sim
	$(BENCH_FIELD) plusargs | while read -r args; do \
	    log=$(BUILD)/sim/$$(echo "$$args" | tr -c 'a-z0-9=.\n' '_').log; \
	    poppy sim -f tb/che_tb.f --top $$($(BENCH_FIELD) top) \
	        --seed $(SIM_SEED) --threads $(SIM_THREADS) $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	    echo "sim: $$args: $$(tail -1 $$log)"; \
	    if [ "$$(tail -1 $$log)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then exit 1; fi; \
	done

# Row factor request spacing in every bench run, with the monitor bound into the sequencer
REQUEST_RTL_DIR ?= rtl

request-monitor:
	REQUEST_SIM='poppy sim -f {files} --top {top} --seed $(SIM_SEED) --threads $(SIM_THREADS) {args}' \
	    python3 tests/mutants/request_monitor.py --out $(BUILD)/request_monitor --rtl-dir $(REQUEST_RTL_DIR)

# Scan flush of a stitched netlist
SCAN_NETLIST ?= $(PNR_DIR)/che.v
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.txt

scan-flush:
	SCAN_SIM='poppy sim -f {files} --top {top} --seed $(SIM_SEED) --threads $(SIM_THREADS)' \
	    python3 tests/scan/scan_flush.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(BUILD)/scan_flush

# Failing setup endpoints of a saved stage, one line each, grouped into classes by unit and register
CLASS_STAGE ?= 5_cts
CLASS_PARASITICS ?= placement
CLASS_SLACK ?= 0
CLASS_NAME ?= $(CLASS_STAGE)_$(CLASS_PARASITICS)

.PHONY: endpoint-classes
endpoint-classes:
	mkdir -p $(LOG_DIR)
	CLASS_STAGE=$(CLASS_STAGE) CLASS_PARASITICS=$(CLASS_PARASITICS) CLASS_SLACK=$(CLASS_SLACK) \
	    CLASS_OUT=$(BUILD)/classes_$(CLASS_NAME).tsv $(LAYOUT) -log $(LOG_DIR)/classes_$(CLASS_NAME).log \
	    flow/endpoint_classes.tcl
	python3 scripts/endpoint_classes.py $(BUILD)/classes_$(CLASS_NAME).tsv \
	    --title "Setup endpoints of $(CLASS_STAGE) ($(CLASS_PARASITICS)) below $(CLASS_SLACK) ps" \
	    > $(BUILD)/classes_$(CLASS_NAME).rst
	cat $(BUILD)/classes_$(CLASS_NAME).rst

# Exact products of one lane against the integer product, with random and extreme operands
LANE_RTL_DIR ?= rtl

.PHONY: lane-check
lane-check:
	mkdir -p $(BUILD)/lane_check
	printf '%s\n' $(LANE_RTL_DIR)/che_pkg.sv $(LANE_RTL_DIR)/che_clock_gate.sv $(LANE_RTL_DIR)/che_lane.sv \
	    tb/models/ICGx1_ASAP7_75t_L.v tests/lane/che_lane_products_tb.sv > $(BUILD)/lane_check/files.f
	poppy sim -f $(BUILD)/lane_check/files.f --top che_lane_products_tb --seed $(SIM_SEED) \
	    +seed=$(SIM_SEED) > $(BUILD)/lane_check/run.log 2>&1; \
	    cat $(BUILD)/lane_check/run.log; grep -q '^LANE PRODUCTS PASS' $(BUILD)/lane_check/run.log

# ECO 3: synthesis of the patched copy of the RTL, and the metal-only change on l9's routed database
ECO3_DIR ?= $(BUILD)/eco3
ECO3_SRC = $(ECO3_DIR)/src
ECO3_RTL = $(patsubst rtl/%,$(ECO3_SRC)/rtl/%,$(RTL))
ECO3_SYNTH_DIR = $(ECO3_DIR)/synth
ECO3_PNR_DIR = $(ECO3_DIR)/pnr
ECO3_LOG_DIR = $(ECO3_DIR)/logs
ECO3_LAYOUT = CHE_RESULTS=$(ECO3_PNR_DIR) CHE_ECO_START=$(PNR_DIR) $(LAYOUT)

.PHONY: eco3-synth eco3-pnr eco3-checks eco3-xprop eco3-equiv eco3-clock-table

eco3-synth: $(ECO3_SYNTH_DIR)/che.v

$(STAMP_DIR)/eco3_synth: FORCE $(ECO3_SRC)/patched
	@$(STAMP) $@ $(ECO3_RTL) constraints/che_func.sdc tools/synth.tcl

$(ECO3_SYNTH_DIR)/che.v: $(STAMP_DIR)/eco3_synth
	mkdir -p $(ECO3_SYNTH_DIR)
	SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl che $(ECO3_SYNTH_DIR) constraints/che_func.sdc \
	    $(ECO3_RTL) 2>&1 | tee $(ECO3_SYNTH_DIR)/synth.log
	test -s $@

$(STAMP_DIR)/eco3: FORCE $(PNR_DIR)/8_final.odb
	@$(STAMP) $@ $(PNR_DIR)/8_final.odb $(PNR_DIR)/8_final.spef $(PNR_DIR)/scan_chains.txt \
	    $(PNR_DIR)/spare_cells.txt flow/eco3.tcl $(FLOW_COMMON)

$(ECO3_PNR_DIR)/7_eco.odb: $(STAMP_DIR)/eco3
	mkdir -p $(ECO3_LOG_DIR) $(ECO3_PNR_DIR)
	$(ECO3_LAYOUT) -log $(ECO3_LOG_DIR)/eco3.log flow/eco3.tcl
	test -s $@

$(STAMP_DIR)/eco3_finish: FORCE $(ECO3_PNR_DIR)/7_eco.odb
	@$(STAMP) $@ $(ECO3_PNR_DIR)/7_eco.odb flow/finish.tcl flow/ir_drop.tcl $(FLOW_COMMON)

$(ECO3_PNR_DIR)/8_final.odb: $(STAMP_DIR)/eco3_finish
	$(ECO3_LAYOUT) -log $(ECO3_LOG_DIR)/finish.log flow/finish.tcl
	test -s $@

eco3-pnr: $(ECO3_PNR_DIR)/8_final.odb

# Clock table of the ECO 3 views, one corner in each session
$(ECO3_PNR_DIR)/che_clock.tsv: $(ECO3_PNR_DIR)/8_final.odb flow/clock_reference.tcl constraints/che_func.sdc
	for corner in ss ff; do \
	    CLOCK_REFERENCE_CORNER=$$corner CHE_RESULTS=$(ECO3_PNR_DIR) $(LAYOUT) \
	        -log $(ECO3_LOG_DIR)/clock_reference_$$corner.log flow/clock_reference.tcl || exit 1; \
	    test -s $(ECO3_PNR_DIR)/che_clock_$$corner.tsv || exit 1; \
	done
	{ cat $(ECO3_PNR_DIR)/che_clock_ss.tsv; tail -n +2 $(ECO3_PNR_DIR)/che_clock_ff.tsv; } > $@

eco3-clock-table: $(ECO3_PNR_DIR)/che_clock.tsv

# The project's own checks on the ECO 3 layout: scan flush of its netlist, and the floorplan and clock checks
# on its final database. The crossbar check judges global placement, which the ECO keeps from l9 (sign-off's
# frozen check holds its base layers to l9's), so it runs on l9's global placement stage.
eco3-checks: $(ECO3_PNR_DIR)/8_final.odb
	$(MAKE) scan-flush SCAN_NETLIST=$(ECO3_PNR_DIR)/che.v SCAN_CHAINS=$(ECO3_PNR_DIR)/scan_chains.txt \
	    BUILD=$(ECO3_DIR)
	mkdir -p $(ECO3_LOG_DIR)
	CHE_RESULTS=$(ECO3_PNR_DIR) CHECK_STAGE=8_final $(LAYOUT) -log $(ECO3_LOG_DIR)/floorplan_check.log \
	    tests/flow/floorplan_check.tcl
	CHE_RESULTS=$(ECO3_PNR_DIR) CHECK_STAGE=8_final $(LAYOUT) -log $(ECO3_LOG_DIR)/clock_check.log \
	    tests/flow/clock_check.tcl
	CHE_RESULTS=$(PNR_DIR) CHECK_STAGE=4_1_global $(LAYOUT) -log $(ECO3_LOG_DIR)/crossbar_check.log \
	    tests/flow/crossbar_check.tcl

# Four-state reset check on the patched copy of the RTL
eco3-xprop: $(ECO3_SRC)/patched
	mkdir -p $(ECO3_DIR)/xprop
	grep -v che_tb.sv tb/che_tb.f | sed 's#^rtl/#$(ECO3_SRC)/rtl/#' > $(ECO3_DIR)/xprop/files.f
	echo tests/xprop/che_xprop_tb.sv >> $(ECO3_DIR)/xprop/files.f
	poppy sim -f $(ECO3_DIR)/xprop/files.f --top che_xprop_tb --seed $(SIM_SEED) 2>&1 | tee $(ECO3_DIR)/xprop/run.log
	grep -q '^XPROP PASS' $(ECO3_DIR)/xprop/run.log

# Flat equivalence of the ECO 3 netlist with the patched RTL. The proof goes through the patched copy's own
# synthesis, since the ECO netlist keeps l9's register names, which a reference of the patched RTL numbers
# otherwise.
eco3-equiv: $(ECO3_PNR_DIR)/8_final.odb $(ECO3_SYNTH_DIR)/che.v
	$(MAKE) equiv BUILD=$(ECO3_DIR) SYNTH_DIR=$(ECO3_SYNTH_DIR) EQUIV_NETLIST=$(ECO3_PNR_DIR)/che.v \
	    EQUIV_VIA=$(ECO3_SYNTH_DIR)/che.v RTL='$(ECO3_RTL)'

# ECO 4: synthesis of the copy of the RTL with both patches, and the metal-only change on ECO 3's routed database
ECO4_DIR ?= $(BUILD)/eco4
ECO4_SRC = $(ECO4_DIR)/src
ECO4_RTL = $(patsubst rtl/%,$(ECO4_SRC)/rtl/%,$(RTL))
ECO4_SYNTH_DIR = $(ECO4_DIR)/synth
ECO4_PNR_DIR = $(ECO4_DIR)/pnr
ECO4_LOG_DIR = $(ECO4_DIR)/logs
ECO4_LAYOUT = CHE_RESULTS=$(ECO4_PNR_DIR) CHE_ECO_START=$(ECO3_PNR_DIR) $(LAYOUT)

.PHONY: eco4-synth eco4-pnr eco4-checks eco4-xprop eco4-equiv eco4-clock-table

eco4-synth: $(ECO4_SYNTH_DIR)/che.v

$(STAMP_DIR)/eco4_synth: FORCE $(ECO4_SRC)/patched
	@$(STAMP) $@ $(ECO4_RTL) constraints/che_func.sdc tools/synth.tcl

$(ECO4_SYNTH_DIR)/che.v: $(STAMP_DIR)/eco4_synth
	mkdir -p $(ECO4_SYNTH_DIR)
	SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl che $(ECO4_SYNTH_DIR) constraints/che_func.sdc \
	    $(ECO4_RTL) 2>&1 | tee $(ECO4_SYNTH_DIR)/synth.log
	test -s $@

$(STAMP_DIR)/eco4: FORCE $(ECO3_PNR_DIR)/8_final.odb
	@$(STAMP) $@ $(ECO3_PNR_DIR)/8_final.odb $(ECO3_PNR_DIR)/8_final.spef $(ECO3_PNR_DIR)/scan_chains.txt \
	    $(ECO3_PNR_DIR)/spare_cells.txt flow/eco4.tcl $(FLOW_COMMON)

$(ECO4_PNR_DIR)/7_eco.odb: $(STAMP_DIR)/eco4
	mkdir -p $(ECO4_LOG_DIR) $(ECO4_PNR_DIR)
	$(ECO4_LAYOUT) -log $(ECO4_LOG_DIR)/eco4.log flow/eco4.tcl
	test -s $@

$(STAMP_DIR)/eco4_finish: FORCE $(ECO4_PNR_DIR)/7_eco.odb
	@$(STAMP) $@ $(ECO4_PNR_DIR)/7_eco.odb flow/finish.tcl flow/ir_drop.tcl $(FLOW_COMMON)

$(ECO4_PNR_DIR)/8_final.odb: $(STAMP_DIR)/eco4_finish
	$(ECO4_LAYOUT) -log $(ECO4_LOG_DIR)/finish.log flow/finish.tcl
	test -s $@

eco4-pnr: $(ECO4_PNR_DIR)/8_final.odb

# Clock table of the ECO 4 views, one corner in each session
$(ECO4_PNR_DIR)/che_clock.tsv: $(ECO4_PNR_DIR)/8_final.odb flow/clock_reference.tcl constraints/che_func.sdc
	for corner in ss ff; do \
	    CLOCK_REFERENCE_CORNER=$$corner CHE_RESULTS=$(ECO4_PNR_DIR) $(LAYOUT) \
	        -log $(ECO4_LOG_DIR)/clock_reference_$$corner.log flow/clock_reference.tcl || exit 1; \
	    test -s $(ECO4_PNR_DIR)/che_clock_$$corner.tsv || exit 1; \
	done
	{ cat $(ECO4_PNR_DIR)/che_clock_ss.tsv; tail -n +2 $(ECO4_PNR_DIR)/che_clock_ff.tsv; } > $@

eco4-clock-table: $(ECO4_PNR_DIR)/che_clock.tsv

# The project's own layout checks on the ECO 4 layout, as on ECO 3's, with the crossbar check on l9's global
# placement, which both ECOs keep
eco4-checks: $(ECO4_PNR_DIR)/8_final.odb
	$(MAKE) scan-flush SCAN_NETLIST=$(ECO4_PNR_DIR)/che.v SCAN_CHAINS=$(ECO4_PNR_DIR)/scan_chains.txt \
	    BUILD=$(ECO4_DIR)
	mkdir -p $(ECO4_LOG_DIR)
	CHE_RESULTS=$(ECO4_PNR_DIR) CHECK_STAGE=8_final $(LAYOUT) -log $(ECO4_LOG_DIR)/floorplan_check.log \
	    tests/flow/floorplan_check.tcl
	CHE_RESULTS=$(ECO4_PNR_DIR) CHECK_STAGE=8_final $(LAYOUT) -log $(ECO4_LOG_DIR)/clock_check.log \
	    tests/flow/clock_check.tcl
	CHE_RESULTS=$(PNR_DIR) CHECK_STAGE=4_1_global $(LAYOUT) -log $(ECO4_LOG_DIR)/crossbar_check.log \
	    tests/flow/crossbar_check.tcl

# Four-state reset check on the copy with both patches
eco4-xprop: $(ECO4_SRC)/patched
	mkdir -p $(ECO4_DIR)/xprop
	grep -v che_tb.sv tb/che_tb.f | sed 's#^rtl/#$(ECO4_SRC)/rtl/#' > $(ECO4_DIR)/xprop/files.f
	echo tests/xprop/che_xprop_tb.sv >> $(ECO4_DIR)/xprop/files.f
	poppy sim -f $(ECO4_DIR)/xprop/files.f --top che_xprop_tb --seed $(SIM_SEED) 2>&1 | tee $(ECO4_DIR)/xprop/run.log
	grep -q '^XPROP PASS' $(ECO4_DIR)/xprop/run.log

# Flat equivalence of the ECO 4 netlist with the RTL with both patches, through that copy's own synthesis
eco4-equiv: $(ECO4_PNR_DIR)/8_final.odb $(ECO4_SYNTH_DIR)/che.v
	$(MAKE) equiv BUILD=$(ECO4_DIR) SYNTH_DIR=$(ECO4_SYNTH_DIR) EQUIV_NETLIST=$(ECO4_PNR_DIR)/che.v \
	    EQUIV_VIA=$(ECO4_SYNTH_DIR)/che.v RTL='$(ECO4_RTL)'

# Scan enable settle time from the pin to every scan enable, one corner in each session, on a routed layout
SCAN_ENABLE_LAYOUT ?= $(PNR_DIR)
SCAN_ENABLE_LOG_DIR ?= $(LOG_DIR)

.PHONY: scan-enable-check
scan-enable-check:
	mkdir -p $(SCAN_ENABLE_LOG_DIR)
	status=0; \
	for corner in ss ff; do \
	    SCAN_ENABLE_CORNER=$$corner CHE_RESULTS=$(SCAN_ENABLE_LAYOUT) $(LAYOUT) \
	        -log $(SCAN_ENABLE_LOG_DIR)/scan_enable_$$corner.log tests/flow/scan_enable_check.tcl || status=1; \
	    grep -E '^scan enable check: (PASS|FAIL)' $(SCAN_ENABLE_LOG_DIR)/scan_enable_$$corner.log || status=1; \
	done; \
	exit $$status
