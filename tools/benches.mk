# Port benches: the atom stream behind a waiting abort record, the status copy after a ring reset, and the
# committed set after a core reset

BUILD ?= build/che
SIM_SEED ?= 1
SIM_THREADS ?= 4

# Seconds before a bench run is stopped; each takes a few seconds
BENCH_TIMEOUT ?= 300

ABORT_STALL_RTL_DIR ?= rtl
ABORT_STALL_PERIOD_NS ?= 0.625
ABORT_STALL_OUT ?= $(BUILD)/abort_stall

STATUS_RESET_RTL_DIR ?= rtl
STATUS_RESET_PERIOD_NS ?= 0.625
STATUS_RESET_OUT ?= $(BUILD)/status_reset

SET_RESET_RTL_DIR ?= rtl
SET_RESET_PERIOD_NS ?= 0.625
SET_RESET_OUT ?= $(BUILD)/set_reset

# Run a bench on an RTL folder and pass it only on a last line of BENCH PASS, so that a compile error, a
# missing log or a time-out fails. The run's line is not echoed, since it holds both verdict lines. Arguments are the bench, the RTL folder, the core period in ns, the output
# folder and the name in the verdict line.
define bench_run
	mkdir -p $(4)
	grep -v che_tb.sv tb/che_tb.f | sed 's#^rtl/#$(2)/#' > $(4)/files.f
	echo tests/ports/$(1).sv >> $(4)/files.f
	@timeout $(BENCH_TIMEOUT) poppy sim -f $(4)/files.f --top $(1) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	    +seed=$(SIM_SEED) +period_ns=$(3) > $(4)/run.log 2>&1; \
	    grep -E '^(FAIL|BENCH)' $(4)/run.log || tail -3 $(4)/run.log; \
	    if [ "$$(tail -1 $(4)/run.log)" = "BENCH PASS" ]; then echo "$(5): PASS"; \
	    else echo "$(5): FAIL"; exit 1; fi
endef

.PHONY: abort-stall status-reset set-reset

abort-stall:
	$(call bench_run,che_abort_stall_tb,$(ABORT_STALL_RTL_DIR),$(ABORT_STALL_PERIOD_NS),$(ABORT_STALL_OUT),abort stall)

status-reset:
	$(call bench_run,che_status_reset_tb,$(STATUS_RESET_RTL_DIR),$(STATUS_RESET_PERIOD_NS),$(STATUS_RESET_OUT),status reset)

set-reset:
	$(call bench_run,che_set_reset_tb,$(SET_RESET_RTL_DIR),$(SET_RESET_PERIOD_NS),$(SET_RESET_OUT),set reset)
