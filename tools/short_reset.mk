# Short core reset test

SHORT_RESET_RTL_DIR ?= rtl
SHORT_RESET_RTL ?= $(patsubst rtl/%,$(SHORT_RESET_RTL_DIR)/%,$(RTL))
SHORT_RESET_NETLIST ?=
SHORT_RESET_OUT ?= $(BUILD)/short_reset
SHORT_RESET_FLAGS ?=
SHORT_RESET_TIMEOUT ?= 1800

# Core period of the bench in ps. The 1.6 GHz grade runs at 624, which drifts against ring_clk's 5 ns where
# 625 would divide it.
SHORT_RESET_PERIOD_PS ?= 624

.PHONY: short-reset

# The RTL by default, the netlist when one is given (add --quick for it in SHORT_RESET_FLAGS)
short-reset:
	SHORT_RESET_SIM='poppy sim -f {files} --top {top} --seed $(SIM_SEED) --threads $(SIM_THREADS) {args}' \
	    python3 tests/reset/short_reset.py --out $(SHORT_RESET_OUT) --seed $(SIM_SEED) \
	    --timeout $(SHORT_RESET_TIMEOUT) --period-ps $(SHORT_RESET_PERIOD_PS) $(SHORT_RESET_FLAGS) \
	    $(if $(SHORT_RESET_NETLIST),--netlist $(SHORT_RESET_NETLIST),$(SHORT_RESET_RTL))

# Ring reset test

RING_RESET_RTL_DIR ?= rtl
RING_RESET_RTL ?= $(patsubst rtl/%,$(RING_RESET_RTL_DIR)/%,$(RTL))
RING_RESET_NETLIST ?=
RING_RESET_OUT ?= $(BUILD)/ring_reset
RING_RESET_FLAGS ?=

# Seconds before a simulation is stopped; a netlist takes about eight minutes
RING_RESET_TIMEOUT ?= $(if $(RING_RESET_NETLIST),3600,600)

# Expected failures: frozen for rtl/ and layout l9 (releases 2.0 and 2.1), eco3 for release 2.2
RING_RESET_EXPECT ?= frozen

# Runs from a random start of every register and SRAM word of che, seeds 1 to N (RTL only)
RING_RESET_RANDOM_STARTS ?= 4

# Core period of the bench in ps, the 1.6 GHz grade's 625 unless given
RING_RESET_PERIOD_PS ?= 625

.PHONY: ring-reset

# The RTL by default, the netlist when one is given. A netlist starts from unknown values, with the timing
# checks and paths of the cell models off.
ring-reset:
	RING_RESET_SIM='poppy sim -f {files} --top {top} --seed $(SIM_SEED) --threads $(SIM_THREADS) $(if $(RING_RESET_NETLIST),-nospecify ){args}' \
	RING_RESET_RANDOM_SIM='poppy sim -f {files} --top {top} --seed $(SIM_SEED) --threads $(SIM_THREADS) --two-state=random:{draw} --two-state-module che {args}' \
	    python3 tests/reset/ring_reset.py --out $(RING_RESET_OUT) --seed $(SIM_SEED) --expect $(RING_RESET_EXPECT) \
	    --timeout $(RING_RESET_TIMEOUT) --period-ps $(RING_RESET_PERIOD_PS) --random-starts $(RING_RESET_RANDOM_STARTS) \
	    $(RING_RESET_FLAGS) $(if $(RING_RESET_NETLIST),--netlist $(RING_RESET_NETLIST),$(RING_RESET_RTL))

# Ring reset release edge: headers at the second to fourth ring_clk edge after the pin rises

RELEASE_EDGE_RTL_DIR ?= rtl
RELEASE_EDGE_OUT ?= $(BUILD)/release_edge
RELEASE_EDGE_PERIOD_NS ?= 0.625

.PHONY: release-edge

release-edge:
	mkdir -p $(RELEASE_EDGE_OUT)
	grep -v che_tb.sv tb/che_tb.f | sed 's#^rtl/#$(RELEASE_EDGE_RTL_DIR)/#' > $(RELEASE_EDGE_OUT)/files.f
	echo tests/reset/che_release_edge_tb.sv >> $(RELEASE_EDGE_OUT)/files.f
	poppy sim -f $(RELEASE_EDGE_OUT)/files.f --top che_release_edge_tb --seed $(SIM_SEED) +seed=$(SIM_SEED) \
	    +period_ns=$(RELEASE_EDGE_PERIOD_NS) > $(RELEASE_EDGE_OUT)/run.log 2>&1; \
	    grep -E '^(FAIL|BENCH)' $(RELEASE_EDGE_OUT)/run.log; \
	    if [ "$$(tail -1 $(RELEASE_EDGE_OUT)/run.log)" = "BENCH PASS" ]; then echo "release edge: PASS"; \
	    else echo "release edge: FAIL"; exit 1; fi
