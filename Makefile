# Binnacle-CHE build

BUILD ?= build/che
include tools/tools.mk

PYTHON_EXE ?= /opt/eda/bin/python
SIGNOFF = signoff run signoff/che.toml
SIGNOFF_1600 = signoff run signoff/che_1600.toml
SIGNOFF_CORES ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_1600_FLAGS ?= $(SIGNOFF_FLAGS)

.PHONY: reset-proof short-reset-grades ring-reset-grades retime-proof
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

views: gds $(PNR_DIR)/che_clock.tsv eco4-views
	mkdir -p $(VIEWS_DIR)
	cp $(PNR_DIR)/che_clock.tsv $(VIEWS_DIR)/
	cp $(PNR_DIR)/8_final.odb $(VIEWS_DIR)/che.odb
	cp $(PNR_DIR)/8_final.def $(VIEWS_DIR)/che.def
	cp $(PNR_DIR)/che.gds $(PNR_DIR)/che.lef $(PNR_DIR)/che_ss.lib $(PNR_DIR)/che_ff.lib \
	    $(PNR_DIR)/che.v $(PNR_DIR)/che.spef $(VIEWS_DIR)/
	cp constraints/che_func.sdc constraints/che_shift.sdc $(VIEWS_DIR)/

# The same views of the ECO 3 layout (release 2.2), in a folder of their own
ECO3_VIEWS_DIR = $(VIEWS_DIR)/eco3

eco3-views: eco3-gds $(ECO3_PNR_DIR)/che_clock.tsv
	mkdir -p $(ECO3_VIEWS_DIR)
	cp $(ECO3_PNR_DIR)/che_clock.tsv $(ECO3_VIEWS_DIR)/
	cp $(ECO3_PNR_DIR)/8_final.odb $(ECO3_VIEWS_DIR)/che.odb
	cp $(ECO3_PNR_DIR)/8_final.def $(ECO3_VIEWS_DIR)/che.def
	cp $(ECO3_PNR_DIR)/che.gds $(ECO3_PNR_DIR)/che.lef $(ECO3_PNR_DIR)/che_ss.lib $(ECO3_PNR_DIR)/che_ff.lib \
	    $(ECO3_PNR_DIR)/che.v $(ECO3_PNR_DIR)/che.spef $(ECO3_VIEWS_DIR)/
	cp constraints/che_func.sdc constraints/che_shift.sdc $(ECO3_VIEWS_DIR)/

# The same views of the ECO 4 layout (release 2.3)
ECO4_VIEWS_DIR = $(VIEWS_DIR)/eco4

eco4-views: eco4-gds $(ECO4_PNR_DIR)/che_clock.tsv
	mkdir -p $(ECO4_VIEWS_DIR)
	cp $(ECO4_PNR_DIR)/che_clock.tsv $(ECO4_VIEWS_DIR)/
	cp $(ECO4_PNR_DIR)/8_final.odb $(ECO4_VIEWS_DIR)/che.odb
	cp $(ECO4_PNR_DIR)/8_final.def $(ECO4_VIEWS_DIR)/che.def
	cp $(ECO4_PNR_DIR)/che.gds $(ECO4_PNR_DIR)/che.lef $(ECO4_PNR_DIR)/che_ss.lib $(ECO4_PNR_DIR)/che_ff.lib \
	    $(ECO4_PNR_DIR)/che.v $(ECO4_PNR_DIR)/che.spef $(ECO4_VIEWS_DIR)/
	cp constraints/che_func.sdc constraints/che_shift.sdc $(ECO4_VIEWS_DIR)/

# Clock table of the views: the register that the port budgets count from at each corner, and its early and
# late arrival, one corner in each session
$(PNR_DIR)/che_clock.tsv: $(PNR_DIR)/8_final.odb flow/clock_reference.tcl constraints/che_func.sdc
	for corner in ss ff; do \
	    CLOCK_REFERENCE_CORNER=$$corner CHE_RESULTS=$(PNR_DIR) $(LAYOUT) -log $(LOG_DIR)/clock_reference_$$corner.log \
	        flow/clock_reference.tcl || exit 1; \
	    test -s $(PNR_DIR)/che_clock_$$corner.tsv || exit 1; \
	done
	{ cat $(PNR_DIR)/che_clock_ss.tsv; tail -n +2 $(PNR_DIR)/che_clock_ff.tsv; } > $@

# The views as the chip integration uses them, against a sign-off timing run of the same layout at each grade,
# bad copies of the views, which the check must fail, and the abstract's pins against the pin tables of the
# integration guide. Every part runs whatever the verdict of another, and the target fails if any one does.
VIEWS_CHECK_DIR = $(BUILD)/views_check

views-check: views
	status=0; \
	$(SIGNOFF) -D layout=$(PNR_DIR) --only slack -j 2 --out $(VIEWS_CHECK_DIR)/signoff || status=1; \
	VIEWS_TIMER='$(VIEWS_TIMER)' $(PYTHON_EXE) tests/views/check_views.py $(VIEWS_DIR) \
	    --signoff $(VIEWS_CHECK_DIR)/signoff --work $(VIEWS_CHECK_DIR) || status=1; \
	$(SIGNOFF_1600) -D layout=$(PNR_DIR) --only slack -j 2 --out $(VIEWS_CHECK_DIR)/signoff_1600 || status=1; \
	VIEWS_CORE_PERIOD_PS=625 VIEWS_TIMER='$(VIEWS_TIMER)' $(PYTHON_EXE) tests/views/check_views.py $(VIEWS_DIR) \
	    --signoff $(VIEWS_CHECK_DIR)/signoff_1600 --work $(VIEWS_CHECK_DIR)/grade_1600 || status=1; \
	VIEWS_TIMER='$(VIEWS_TIMER)' $(PYTHON_EXE) tests/views/check_faults.py $(VIEWS_DIR) \
	    --signoff $(VIEWS_CHECK_DIR)/signoff --work $(VIEWS_CHECK_DIR)/faults || status=1; \
	$(MAKE) pin-check || status=1; \
	$(MAKE) eco4-views-check || status=1; \
	exit $$status

# The same on the ECO 3 views, against sign-off timing runs of the ECO 3 layout at both grades
eco3-views-check: eco3-views
	status=0; \
	$(ECO3_SIGNOFF) -D layout=$(ECO3_PNR_DIR) --only slack -j 2 --out $(VIEWS_CHECK_DIR)/eco3/signoff || status=1; \
	VIEWS_TIMER='$(VIEWS_TIMER)' $(PYTHON_EXE) tests/views/check_views.py $(ECO3_VIEWS_DIR) \
	    --signoff $(VIEWS_CHECK_DIR)/eco3/signoff --work $(VIEWS_CHECK_DIR)/eco3 || status=1; \
	$(ECO3_1600_SIGNOFF) -D layout=$(ECO3_PNR_DIR) --only slack -j 2 --out $(VIEWS_CHECK_DIR)/eco3/signoff_1600 \
	    || status=1; \
	VIEWS_CORE_PERIOD_PS=625 VIEWS_TIMER='$(VIEWS_TIMER)' $(PYTHON_EXE) tests/views/check_views.py $(ECO3_VIEWS_DIR) \
	    --signoff $(VIEWS_CHECK_DIR)/eco3/signoff_1600 --work $(VIEWS_CHECK_DIR)/eco3/grade_1600 || status=1; \
	VIEWS_TIMER='$(VIEWS_TIMER)' $(PYTHON_EXE) tests/views/check_faults.py $(ECO3_VIEWS_DIR) \
	    --signoff $(VIEWS_CHECK_DIR)/eco3/signoff --work $(VIEWS_CHECK_DIR)/eco3/faults || status=1; \
	$(MAKE) pin-check PIN_LEF=$(ECO3_PNR_DIR)/che.lef || status=1; \
	exit $$status

# The same on the ECO 4 views, against sign-off timing runs of the ECO 4 layout at both grades
eco4-views-check: eco4-views
	status=0; \
	$(ECO4_SIGNOFF) -D layout=$(ECO4_PNR_DIR) --only slack -j 2 --out $(VIEWS_CHECK_DIR)/eco4/signoff || status=1; \
	VIEWS_TIMER='$(VIEWS_TIMER)' $(PYTHON_EXE) tests/views/check_views.py $(ECO4_VIEWS_DIR) \
	    --signoff $(VIEWS_CHECK_DIR)/eco4/signoff --work $(VIEWS_CHECK_DIR)/eco4 || status=1; \
	$(ECO4_1600_SIGNOFF) -D layout=$(ECO4_PNR_DIR) --only slack -j 2 --out $(VIEWS_CHECK_DIR)/eco4/signoff_1600 \
	    || status=1; \
	VIEWS_CORE_PERIOD_PS=625 VIEWS_TIMER='$(VIEWS_TIMER)' $(PYTHON_EXE) tests/views/check_views.py $(ECO4_VIEWS_DIR) \
	    --signoff $(VIEWS_CHECK_DIR)/eco4/signoff_1600 --work $(VIEWS_CHECK_DIR)/eco4/grade_1600 || status=1; \
	VIEWS_TIMER='$(VIEWS_TIMER)' $(PYTHON_EXE) tests/views/check_faults.py $(ECO4_VIEWS_DIR) \
	    --signoff $(VIEWS_CHECK_DIR)/eco4/signoff --work $(VIEWS_CHECK_DIR)/eco4/faults || status=1; \
	$(MAKE) pin-check PIN_LEF=$(ECO4_PNR_DIR)/che.lef || status=1; \
	exit $$status

PIN_LEF ?= $(PNR_DIR)/che.lef

pin-check:
	python3 tests/views/pin_check.py $(PIN_LEF)

# Core reset stretch: the width that the ring needs at both grades against HOLD_CYCLES, and the proofs of the
# synchronizer against release 1.3's
reset-proof:
	python3 eco/proofs/reset_width.py
	python3 eco/proofs/prove_reset_stretch.py --out $(BUILD)/reset_stretch_proof

# Two-copy proofs that the lanes' and the refit FMA's nibble-part multiplies equal release 1.4's units
retime-proof:
	python3 tests/retime/prove_retime.py --out $(BUILD)/retime_proof

# Short core resets at both grades, and at 624 ps, which drifts against ring_clk
short-reset-grades:
	for period in 624 625 680; do \
	    $(MAKE) short-reset SHORT_RESET_PERIOD_PS=$$period SHORT_RESET_OUT=$(BUILD)/short_reset_$$period || exit 1; \
	done

# Ring resets of the interface's minimum width at both grades on the frozen RTL, with its listed failures and
# shorter pulses recorded
ring-reset-grades:
	status=0; \
	for period in 625 680; do \
	    $(MAKE) ring-reset RING_RESET_PERIOD_PS=$$period RING_RESET_OUT=$(BUILD)/ring_reset_$$period || status=1; \
	done; \
	exit $$status

# The ring reset test on l9's routed netlist at the 1.6 GHz grade, with the list of the frozen design
.PHONY: ring-reset-gate
ring-reset-gate:
	$(MAKE) ring-reset RING_RESET_NETLIST=$(PNR_DIR)/che.v RING_RESET_PERIOD_PS=625 RING_RESET_OUT=$(BUILD)/ring_reset_gate

# Two-copy proofs that each SRAM wrapper with its clock gate equals the ungated wrapper of release 1.2
sram-gate-proof:
	python3 tests/power/prove_sram_gate.py --out $(BUILD)/sram_gate_proof

# Power by unit, cell role and clock gating, from a sign-off run's power figures
POWER_RUN ?= build/signoff/che
POWER_LIMITS ?= signoff/che.limits.toml

power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_RUN) --limits $(POWER_LIMITS) --out $(BUILD)/power_breakdown.rst

# Every check the project relies on, from a clean build: layout l9, ECO 3 on it and ECO 4 on ECO 3, the project's
# own scripts, and sign-off of l9 and of ECO 4 at both speed grades. The sign-off runs go two at a time, because
# four at once would not fit the machine's memory: first l9's, beside the project's checks, then ECO 4's, beside
# the views check. Every check runs whatever the verdict of another, and the target fails if any one does.
signoff: clean
	$(MAKE) gds views eco4-synth
	mkdir -p build/signoff
	status=0; \
	$(MAKE) -k model-check xprop mutant-proof sram-gate-proof reset-proof short-reset-grades ring-reset-grades \
	    ring-reset-gate release-edge lane-check retime-proof scan-flush layout-checks scan-enable-check equiv \
	    eco4-project-checks \
	    > build/signoff/checks.log 2>&1 & checks=$$!; \
	python3 tests/flow/slvt_share.py $(PNR_DIR)/8_final.def || status=1; \
	$(SIGNOFF_1600) -j $(SIGNOFF_CORES) $(SIGNOFF_1600_FLAGS) > build/signoff/che_1600.log 2>&1 & fast=$$!; \
	$(SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > build/signoff/che.log 2>&1 & slow=$$!; \
	wait $$fast || status=1; \
	wait $$slow || status=1; \
	wait $$checks || status=1; \
	$(MAKE) views-check > build/signoff/views_check.log 2>&1 & views=$$!; \
	$(ECO4_1600_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_1600_FLAGS) > build/signoff/che_eco4_1600.log 2>&1 & eco_fast=$$!; \
	$(ECO4_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > build/signoff/che_eco4.log 2>&1 & eco_slow=$$!; \
	wait $$eco_fast || status=1; \
	wait $$eco_slow || status=1; \
	wait $$views || status=1; \
	cat build/signoff/checks.log build/signoff/views_check.log build/signoff/che_1600.log build/signoff/che.log \
	    build/signoff/che_eco4_1600.log build/signoff/che_eco4.log; \
	exit $$status

# ECO 3: the ring's registers enter reset at the edge at which its port gates close. The patch applies to a copy
# of the frozen RTL, and the layout is a metal-only change on l9's routed database.
ECO3_SIGNOFF = signoff run signoff/che_eco3.toml
ECO3_1600_SIGNOFF = signoff run signoff/che_eco3_1600.toml
ECO3_SOURCES = $(RTL) eco/eco3.patch

$(STAMP_DIR)/eco3_src: FORCE
	@$(STAMP) $@ $(ECO3_SOURCES)

$(ECO3_SRC)/patched: $(STAMP_DIR)/eco3_src
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r rtl $(ECO3_SRC)/
	patch -d $(ECO3_SRC) -p1 --no-backup-if-mismatch < eco/eco3.patch
	touch $@

.PHONY: eco3-src eco3-gds eco3-views eco3-views-check eco3-proof eco3-short-reset-grades eco3-ring-reset-grades
.PHONY: eco3-ring-reset-gate eco3-request-monitor eco3-project-checks eco3-release-edge
eco3-src: $(ECO3_SRC)/patched

# Two-copy proofs of the ring's reset against RTL 2.0
eco3-proof: $(ECO3_SRC)/patched
	python3 eco/proofs/prove_ring_reset.py --patched $(ECO3_SRC)/rtl --out $(ECO3_DIR)/proofs

# Short core resets and ring resets on the patched RTL at both grades, where no ring reset case may fail
eco3-short-reset-grades: $(ECO3_SRC)/patched
	for period in 624 625 680; do \
	    $(MAKE) short-reset SHORT_RESET_RTL_DIR=$(ECO3_SRC)/rtl SHORT_RESET_PERIOD_PS=$$period \
	        SHORT_RESET_OUT=$(ECO3_DIR)/short_reset_$$period || exit 1; \
	done

eco3-ring-reset-grades: $(ECO3_SRC)/patched
	status=0; \
	for period in 625 680; do \
	    $(MAKE) ring-reset RING_RESET_RTL_DIR=$(ECO3_SRC)/rtl RING_RESET_EXPECT=eco3 RING_RESET_PERIOD_PS=$$period \
	        RING_RESET_OUT=$(ECO3_DIR)/ring_reset_$$period || status=1; \
	done; \
	exit $$status

# Headers at the second to fourth ring_clk edge after a ring reset's release, on the patched RTL at both grades
eco3-release-edge: $(ECO3_SRC)/patched
	for period in 0.625 0.68; do \
	    $(MAKE) release-edge RELEASE_EDGE_RTL_DIR=$(ECO3_SRC)/rtl RELEASE_EDGE_PERIOD_NS=$$period \
	        RELEASE_EDGE_OUT=$(ECO3_DIR)/release_edge_$$period || exit 1; \
	done

# The ring reset test on the routed ECO 3 netlist at the 1.6 GHz grade
eco3-ring-reset-gate:
	$(MAKE) ring-reset RING_RESET_NETLIST=$(ECO3_PNR_DIR)/che.v RING_RESET_EXPECT=eco3 RING_RESET_PERIOD_PS=625 \
	    RING_RESET_OUT=$(ECO3_DIR)/ring_reset_gate

# Row factor request spacing in every bench run of the patched RTL
eco3-request-monitor: $(ECO3_SRC)/patched
	$(MAKE) request-monitor BUILD=$(ECO3_DIR) REQUEST_RTL_DIR=$(ECO3_SRC)/rtl

# ECO 3 layout stream
eco3-gds: $(ECO3_PNR_DIR)/che.gds

$(ECO3_PNR_DIR)/che.gds: $(ECO3_PNR_DIR)/8_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(ECO3_PNR_DIR)/8_final.def $@

# Every project check of ECO 3, each run whatever the verdict of another
eco3-project-checks:
	status=0; \
	$(MAKE) -k eco3-proof eco3-xprop eco3-short-reset-grades eco3-ring-reset-grades eco3-release-edge \
	    eco3-request-monitor eco3-checks eco3-equiv eco3-ring-reset-gate || status=1; \
	python3 tests/flow/slvt_share.py $(ECO3_PNR_DIR)/8_final.def || status=1; \
	exit $$status

# ECO 4: the atom stream's space check counts the waiting abort record, and the status copy and the committed
# set take no request left from before a reset of the side that takes them. The patch applies on top of ECO 3's,
# and the layout is a metal-only change on ECO 3's routed database.
ECO4_SIGNOFF = signoff run signoff/che_eco4.toml
ECO4_1600_SIGNOFF = signoff run signoff/che_eco4_1600.toml
ECO4_SOURCES = $(RTL) eco/eco3.patch eco/eco4.patch

$(STAMP_DIR)/eco4_src: FORCE
	@$(STAMP) $@ $(ECO4_SOURCES)

$(ECO4_SRC)/patched: $(STAMP_DIR)/eco4_src
	rm -rf $(ECO4_SRC)
	mkdir -p $(ECO4_SRC)
	cp -r rtl $(ECO4_SRC)/
	patch -d $(ECO4_SRC) -p1 --no-backup-if-mismatch < eco/eco3.patch
	patch -d $(ECO4_SRC) -p1 --no-backup-if-mismatch < eco/eco4.patch
	touch $@

.PHONY: eco4-src eco4-gds eco4-views eco4-views-check eco4-short-reset-grades eco4-ring-reset-grades
.PHONY: eco4-ring-reset-gate eco4-request-monitor eco4-project-checks eco4-release-edge eco4-port-benches
eco4-src: $(ECO4_SRC)/patched

eco4-short-reset-grades: $(ECO4_SRC)/patched
	for period in 624 625 680; do \
	    $(MAKE) short-reset SHORT_RESET_RTL_DIR=$(ECO4_SRC)/rtl SHORT_RESET_PERIOD_PS=$$period \
	        SHORT_RESET_OUT=$(ECO4_DIR)/short_reset_$$period || exit 1; \
	done

eco4-ring-reset-grades: $(ECO4_SRC)/patched
	status=0; \
	for period in 625 680; do \
	    $(MAKE) ring-reset RING_RESET_RTL_DIR=$(ECO4_SRC)/rtl RING_RESET_EXPECT=eco4 RING_RESET_PERIOD_PS=$$period \
	        RING_RESET_OUT=$(ECO4_DIR)/ring_reset_$$period || status=1; \
	done; \
	exit $$status

eco4-release-edge: $(ECO4_SRC)/patched
	for period in 0.625 0.68; do \
	    $(MAKE) release-edge RELEASE_EDGE_RTL_DIR=$(ECO4_SRC)/rtl RELEASE_EDGE_PERIOD_NS=$$period \
	        RELEASE_EDGE_OUT=$(ECO4_DIR)/release_edge_$$period || exit 1; \
	done

# The atom stream behind a waiting abort record, the status copy after a ring reset and the committed set after a
# core reset, at both grades
eco4-port-benches: $(ECO4_SRC)/patched
	status=0; \
	for period in 0.625 0.68; do \
	    $(MAKE) abort-stall ABORT_STALL_RTL_DIR=$(ECO4_SRC)/rtl ABORT_STALL_PERIOD_NS=$$period \
	        ABORT_STALL_OUT=$(ECO4_DIR)/abort_stall_$$period || status=1; \
	    $(MAKE) status-reset STATUS_RESET_RTL_DIR=$(ECO4_SRC)/rtl STATUS_RESET_PERIOD_NS=$$period \
	        STATUS_RESET_OUT=$(ECO4_DIR)/status_reset_$$period || status=1; \
	    $(MAKE) set-reset SET_RESET_RTL_DIR=$(ECO4_SRC)/rtl SET_RESET_PERIOD_NS=$$period \
	        SET_RESET_OUT=$(ECO4_DIR)/set_reset_$$period || status=1; \
	done; \
	exit $$status

# The ring reset test on the routed ECO 4 netlist at the 1.6 GHz grade
eco4-ring-reset-gate:
	$(MAKE) ring-reset RING_RESET_NETLIST=$(ECO4_PNR_DIR)/che.v RING_RESET_EXPECT=eco4 RING_RESET_PERIOD_PS=625 \
	    RING_RESET_OUT=$(ECO4_DIR)/ring_reset_gate

eco4-request-monitor: $(ECO4_SRC)/patched
	$(MAKE) request-monitor BUILD=$(ECO4_DIR) REQUEST_RTL_DIR=$(ECO4_SRC)/rtl

# The scan enable settle time on the ECO 4 layout
.PHONY: eco4-scan-enable-check
eco4-scan-enable-check: $(ECO4_PNR_DIR)/8_final.odb
	$(MAKE) scan-enable-check SCAN_ENABLE_LAYOUT=$(ECO4_PNR_DIR) SCAN_ENABLE_LOG_DIR=$(ECO4_LOG_DIR)

eco4-gds: $(ECO4_PNR_DIR)/che.gds

$(ECO4_PNR_DIR)/che.gds: $(ECO4_PNR_DIR)/8_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(ECO4_PNR_DIR)/8_final.def $@

# Every project check of ECO 4, with the proofs of ECO 3's patch that it carries, each run whatever the verdict
# of another
eco4-project-checks:
	status=0; \
	$(MAKE) -k eco3-proof eco4-xprop eco4-short-reset-grades eco4-ring-reset-grades eco4-release-edge \
	    eco4-port-benches eco4-request-monitor eco4-checks eco4-scan-enable-check eco4-equiv eco4-ring-reset-gate \
	    || status=1; \
	python3 tests/flow/slvt_share.py $(ECO4_PNR_DIR)/8_final.def || status=1; \
	exit $$status

# The continuous-integration run
test ci:
	sh scripts/ci.sh

clean:
	rm -rf $(BUILD)
