# Binnacle-CHE build

BUILD ?= build/che
include tools/tools.mk

PYTHON_EXE ?= /opt/eda/bin/python
SIGNOFF = signoff run signoff/che.toml
SIGNOFF_CORES ?= 4
SIGNOFF_FLAGS ?=

.PHONY: all test ci eco1-src eco1-reach eco1-gds eco1-bench model-check bench-check mutant-proof early gds picture views views-check signoff clean

all: gds

# Reference model checks
model-check:
	python3 model/test_model.py

# Bench, coverage and mutants through sign-off, in a folder of their own
bench-check:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/bench

# Proofs of the row factor hold mutant by open model checkers, and the request spacing in the bench runs
mutant-proof:
	python3 tests/mutants/prove_rowfactor_hold.py --out $(BUILD)/mutant_proof
	$(MAKE) request-monitor

# Constraints and taps on the placed design
early: $(PNR_DIR)/4_place.odb
	$(MAKE) -f tools/tools.mk stage-def-4_place
	$(SIGNOFF) --early $(PNR_DIR)/4_place.def -j $(SIGNOFF_CORES) --out build/signoff/early

# Layout stream, cells kept as instances
gds: $(PNR_DIR)/che.gds

$(PNR_DIR)/che.gds: $(PNR_DIR)/8_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(PNR_DIR)/8_final.def $@

# Layout picture of the final database
picture: $(PNR_DIR)/8_final.odb
	QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

# Hand-off views: routed database and DEF, GDS, abstract, Liberty at SS and FF, netlist, parasitics and the
# constraints of each mode
VIEWS_DIR = $(BUILD)/views

views: gds eco1-gds
	mkdir -p $(VIEWS_DIR) $(VIEWS_DIR)/eco1
	cp $(PNR_DIR)/8_final.odb $(VIEWS_DIR)/che.odb
	cp $(PNR_DIR)/8_final.def $(VIEWS_DIR)/che.def
	cp $(PNR_DIR)/che.gds $(PNR_DIR)/che.lef $(PNR_DIR)/che_ss.lib $(PNR_DIR)/che_ff.lib \
	    $(PNR_DIR)/che.v $(PNR_DIR)/che.spef $(VIEWS_DIR)/
	cp constraints/che_func.sdc constraints/che_shift.sdc $(VIEWS_DIR)/
	cp $(ECO1_PNR_DIR)/8_final.odb $(VIEWS_DIR)/eco1/che.odb
	cp $(ECO1_PNR_DIR)/8_final.def $(VIEWS_DIR)/eco1/che.def
	cp $(ECO1_PNR_DIR)/che.gds $(ECO1_PNR_DIR)/che.lef $(ECO1_PNR_DIR)/che_ss.lib $(ECO1_PNR_DIR)/che_ff.lib \
	    $(ECO1_PNR_DIR)/che.v $(ECO1_PNR_DIR)/che.spef $(VIEWS_DIR)/eco1/
	cp constraints/che_func.sdc constraints/che_shift.sdc $(VIEWS_DIR)/eco1/

# The views as the chip integration uses them, against a sign-off timing run of the same layout
VIEWS_CHECK_DIR = $(BUILD)/views_check

views-check: views
	$(SIGNOFF) -D layout=$(PNR_DIR) --only slack -j 2 --out $(VIEWS_CHECK_DIR)/signoff
	VIEWS_TIMER='$(VIEWS_TIMER)' $(PYTHON_EXE) tests/views/check_views.py $(VIEWS_DIR) \
	    --signoff $(VIEWS_CHECK_DIR)/signoff --work $(VIEWS_CHECK_DIR)
	$(ECO1_SIGNOFF) -D layout=$(ECO1_PNR_DIR) --only slack -j 2 --out $(VIEWS_CHECK_DIR)/eco1/signoff
	VIEWS_TIMER='$(VIEWS_TIMER)' $(PYTHON_EXE) tests/views/check_views.py $(VIEWS_DIR)/eco1 \
	    --signoff $(VIEWS_CHECK_DIR)/eco1/signoff --work $(VIEWS_CHECK_DIR)/eco1

# Every check the project relies on, from a clean build: the layout, sign-off and the project's own scripts,
# then the same for ECO 1 on its own configuration
signoff: clean
	$(MAKE) gds views
	$(MAKE) model-check xprop mutant-proof scan-flush layout-checks equiv views-check
	python3 tests/flow/slvt_share.py $(PNR_DIR)/8_final.def
	$(SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) eco1-reach eco1-xprop eco1-checks eco1-equiv
	python3 tests/flow/slvt_share.py $(ECO1_PNR_DIR)/8_final.def
	$(ECO1_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# ECO 1: a copy of the frozen RTL and bench with the patch of eco/ applied
ECO1_SIGNOFF = signoff run signoff/che_eco1.toml
ECO1_SOURCES = $(RTL) $(wildcard tb/*.sv tb/*.f tb/models/*.v) eco/eco1.patch

$(STAMP_DIR)/eco1_src: FORCE
	@$(STAMP) $@ $(ECO1_SOURCES)

$(ECO1_SRC)/patched: $(STAMP_DIR)/eco1_src
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < eco/eco1.patch
	touch $@

eco1-src: $(ECO1_SRC)/patched

# Reachability of the reads that ECO 1 defines, by proof and in every bench run
eco1-reach:
	python3 eco/reach/prove_reads.py --out $(ECO1_DIR)/reach -j 4
	$(MAKE) read-monitor

# ECO 1 layout stream
eco1-gds: $(ECO1_PNR_DIR)/che.gds

$(ECO1_PNR_DIR)/che.gds: $(ECO1_PNR_DIR)/8_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(ECO1_PNR_DIR)/8_final.def $@

# ECO 1 bench through sign-off, on the patched RTL
eco1-bench: eco1-src
	$(ECO1_SIGNOFF) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/eco1_bench

# The continuous-integration run
test ci:
	sh scripts/ci.sh

clean:
	rm -rf $(BUILD)
