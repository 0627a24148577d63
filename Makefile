# Binnacle-CHE build

BUILD ?= build/che
include tools/tools.mk

PYTHON_EXE ?= /opt/eda/bin/python
SIGNOFF = signoff run signoff/che.toml
ECO2_SIGNOFF = signoff run signoff/che_eco2.toml
SIGNOFF_CORES ?= 4
SIGNOFF_FLAGS ?=

.PHONY: all test ci model-check bench-check mutant-proof early gds picture views views-check pin-check sram-gate-proof power-breakdown signoff clean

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

views: gds eco2-gds
	mkdir -p $(VIEWS_DIR) $(VIEWS_DIR)/eco2
	cp $(PNR_DIR)/8_final.odb $(VIEWS_DIR)/che.odb
	cp $(PNR_DIR)/8_final.def $(VIEWS_DIR)/che.def
	cp $(PNR_DIR)/che.gds $(PNR_DIR)/che.lef $(PNR_DIR)/che_ss.lib $(PNR_DIR)/che_ff.lib \
	    $(PNR_DIR)/che.v $(PNR_DIR)/che.spef $(VIEWS_DIR)/
	cp constraints/che_func.sdc constraints/che_shift.sdc $(VIEWS_DIR)/
	cp $(ECO2_PNR_DIR)/8_final.odb $(VIEWS_DIR)/eco2/che.odb
	cp $(ECO2_PNR_DIR)/8_final.def $(VIEWS_DIR)/eco2/che.def
	cp $(ECO2_PNR_DIR)/che.gds $(ECO2_PNR_DIR)/che.lef $(ECO2_PNR_DIR)/che_ss.lib $(ECO2_PNR_DIR)/che_ff.lib \
	    $(ECO2_PNR_DIR)/che.v $(ECO2_PNR_DIR)/che.spef $(VIEWS_DIR)/eco2/
	cp constraints/che_func.sdc constraints/che_shift.sdc $(VIEWS_DIR)/eco2/

# The views as the chip integration uses them, against a sign-off timing run of the same layout, and the
# abstract's pins against the pin tables of the integration guide
VIEWS_CHECK_DIR = $(BUILD)/views_check

views-check: views
	$(SIGNOFF) -D layout=$(PNR_DIR) --only slack -j 2 --out $(VIEWS_CHECK_DIR)/signoff
	VIEWS_TIMER='$(VIEWS_TIMER)' $(PYTHON_EXE) tests/views/check_views.py $(VIEWS_DIR) \
	    --signoff $(VIEWS_CHECK_DIR)/signoff --work $(VIEWS_CHECK_DIR)
	$(MAKE) pin-check
	$(ECO2_SIGNOFF) -D layout=$(ECO2_PNR_DIR) --only slack -j 2 --out $(VIEWS_CHECK_DIR)/eco2/signoff
	VIEWS_TIMER='$(VIEWS_TIMER)' $(PYTHON_EXE) tests/views/check_views.py $(VIEWS_DIR)/eco2 \
	    --signoff $(VIEWS_CHECK_DIR)/eco2/signoff --work $(VIEWS_CHECK_DIR)/eco2
	$(MAKE) pin-check PIN_LEF=$(ECO2_PNR_DIR)/che.lef

PIN_LEF ?= $(PNR_DIR)/che.lef

pin-check:
	python3 tests/views/pin_check.py $(PIN_LEF)

# Two-copy proofs that each SRAM wrapper with its clock gate equals the ungated wrapper of release 1.2
sram-gate-proof:
	python3 tests/power/prove_sram_gate.py --out $(BUILD)/sram_gate_proof

# Power by unit, cell role and clock gating, from a sign-off run's power figures
POWER_RUN ?= build/signoff/che

power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_RUN) --out $(BUILD)/power_breakdown.rst

# Every check the project relies on, from a clean build: the layout, the project's own scripts and sign-off,
# then the same for ECO 2 on its own configuration
signoff: clean
	$(MAKE) gds views
	$(MAKE) model-check xprop mutant-proof sram-gate-proof scan-flush layout-checks equiv views-check
	python3 tests/flow/slvt_share.py $(PNR_DIR)/8_final.def
	$(SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) eco2-proof eco2-xprop eco2-short-reset eco2-checks eco2-equiv eco2-short-reset-gate
	python3 tests/flow/slvt_share.py $(ECO2_PNR_DIR)/8_final.def
	$(ECO2_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# ECO 2: a copy of the frozen RTL with the patch of eco/ applied
ECO2_SOURCES = $(RTL) eco/eco2.patch

$(STAMP_DIR)/eco2_src: FORCE
	@$(STAMP) $@ $(ECO2_SOURCES)

$(ECO2_SRC)/patched: $(STAMP_DIR)/eco2_src
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl $(ECO2_SRC)/
	patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < eco/eco2.patch
	touch $@

.PHONY: eco2-src eco2-gds eco2-proof eco2-short-reset eco2-short-reset-gate
eco2-src: $(ECO2_SRC)/patched

# Proofs of the reset stretch against release 1.3's synchronizer, and the width that the ring needs
eco2-proof: $(ECO2_SRC)/patched
	python3 eco/proofs/prove_reset_stretch.py --patched $(ECO2_SRC)/rtl --out $(ECO2_DIR)/proofs

# Short core resets on the patched RTL, and a shorter draw on the routed ECO 2 netlist
eco2-short-reset: $(ECO2_SRC)/patched
	$(MAKE) short-reset SHORT_RESET_RTL_DIR=$(ECO2_SRC)/rtl SHORT_RESET_OUT=$(ECO2_DIR)/short_reset

eco2-short-reset-gate:
	$(MAKE) short-reset SHORT_RESET_NETLIST=$(ECO2_PNR_DIR)/che.v SHORT_RESET_FLAGS=--quick \
	    SHORT_RESET_OUT=$(ECO2_DIR)/short_reset_gate

# ECO 2 layout stream
eco2-gds: $(ECO2_PNR_DIR)/che.gds

$(ECO2_PNR_DIR)/che.gds: $(ECO2_PNR_DIR)/8_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(ECO2_PNR_DIR)/8_final.def $@

# The continuous-integration run
test ci:
	sh scripts/ci.sh

clean:
	rm -rf $(BUILD)
