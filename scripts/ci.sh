#!/bin/sh
# Continuous-integration checks

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
status=0
gate() {
    python3 scripts/ci_gate.py "$1" "$2" "$3" || status=1
}

# Run the bench, coverage and mutants beside the layout flow
echo "ci: bench, coverage and mutants"
make bench-check SIGNOFF_CORES=4 > build/ci/bench.log 2>&1 &
bench_pid=$!

# Check the reference model
echo "ci: reference model"
python3 model/test_model.py > build/ci/model.log 2>&1
gate model_check $? "$(tail -1 build/ci/model.log)"

# Check that no control output is unknown after reset
echo "ci: four-state reset check"
make xprop > build/ci/xprop.log 2>&1
gate xprop $? "$(tail -1 build/ci/xprop.log)"

# Prove the row factor hold mutant equivalent, and watch the request spacing in the bench runs
echo "ci: mutant proofs"
make mutant-proof > build/ci/mutant_proof.log 2>&1
gate mutant_proof $? "$(grep -E 'MUTANT PROOF|REQUEST MONITOR CHECK' build/ci/mutant_proof.log | tr '\n' ' ')"

# Synthesize and lay out at full size through detailed routing
echo "ci: synthesis"
make synth SYNTH_THREADS=8 > build/ci/synth.log 2>&1
code=$?
gate synthesis $code "$(grep '^synth: cells' build/ci/synth.log)"
if [ $code -eq 0 ]; then
    echo "ci: layout through detailed routing, the routed repair and finishing"
    ROUTE_WNS_LIMIT=1000 make pnr-finish PNR_THREADS=8 > build/ci/layout.log 2>&1
    code=$?
    gate layout $code "$(grep -E '^Error' build/ci/layout.log | tail -1)"
    if [ $code -eq 0 ]; then
        python3 scripts/route_figures.py build/che/logs/eco.log build/che/pnr/eco_drc.rpt > build/ci/route_figures.txt
        cat build/ci/route_figures.txt
        for key in $(sed -n 's/^failed: //p' build/ci/route_figures.txt); do
            [ "$key" = none ] || gate "$key" 1 "$(head -1 build/ci/route_figures.txt)"
        done

        # Hold the placed design to the floorplan and scan targets, and the routed tree to the clock targets
        echo "ci: floorplan, scan and clock check"
        CHECK_STAGE=4_place CLOCK_STAGE=7_eco CHECK_SPEF=build/che/pnr/7_eco.spef make layout-checks > build/ci/layout_checks.log 2>&1
        gate layout_checks $? "$(grep -E 'PASS|FAIL' build/ci/layout_checks.log | tail -3 | tr '\n' ' ')"

        # Judge constraints and taps on the placed design
        echo "ci: early sign-off"
        make early > build/ci/early.log 2>&1
        gate early $? "$(tail -1 build/ci/early.log)"

        # Prove the routed netlist equal to the RTL, flat
        echo "ci: equivalence of the routed netlist"
        make equiv > build/ci/equiv.log 2>&1
        gate equiv_flow $? "$(grep -E '^equiv: .*exit' build/ci/equiv.log | tail -1)"

        # Hold the abstract's pins to the pin tables of the integration guide
        echo "ci: pin check"
        make pin-check > build/ci/pin_check.log 2>&1
        gate pin_check $? "$(tail -1 build/ci/pin_check.log)"

        # Bound the scan enable from the pin to every scan and test enable at both corners
        echo "ci: scan enable check"
        make scan-enable-check PNR_THREADS=4 > build/ci/scan_enable.log 2>&1
        gate scan_enable $? "$(grep -E '^scan enable check: (PASS|FAIL)' build/ci/scan_enable.log | sort -u | tr '\n' ' ')"

        # Apply ECO 3 and ECO 4 to the routed layout and prove ECO 4's netlist equal to the patched RTL
        echo "ci: ECO 3 and ECO 4 layouts and ECO 4's equivalence"
        make eco4-pnr PNR_THREADS=8 > build/ci/eco4_layout.log 2>&1
        gate eco4_layout $? "$(grep -E '^eco[34]: (cells|nets)' build/ci/eco4_layout.log | tr '\n' ' ')"
        make eco4-equiv > build/ci/eco4_equiv.log 2>&1
        gate eco4_equiv $? "$(grep -E '^EQUIV' build/ci/eco4_equiv.log | tail -1)"
    fi
fi

# Prove the ECO 3 ring reset against RTL 2.0, and check the reset behaviour of the RTL with both patches
echo "ci: ECO 3 proofs"
make eco3-proof > build/ci/eco3_proof.log 2>&1
gate eco3_proof $? "$(grep -E 'RING RESET PROOF' build/ci/eco3_proof.log | tail -1)"
echo "ci: ECO 4 four-state reset check, ring resets and port benches"
make eco4-xprop > build/ci/eco4_xprop.log 2>&1
gate eco4_xprop $? "$(tail -1 build/ci/eco4_xprop.log)"
make eco4-ring-reset-grades > build/ci/eco4_ring_reset.log 2>&1
gate eco4_ring_reset $? "$(grep -E '^ring_reset: (PASS|FAIL)' build/ci/eco4_ring_reset.log | tr '\n' ' ')"
make eco4-release-edge > build/ci/eco4_release_edge.log 2>&1
gate eco4_release_edge $? "$(grep -E '^release edge' build/ci/eco4_release_edge.log | tr '\n' ' ')"
make eco4-port-benches > build/ci/eco4_port_benches.log 2>&1
gate eco4_port_benches $? "$(grep -E '^(abort stall|status reset|set reset): (PASS|FAIL)' build/ci/eco4_port_benches.log | tr '\n' ' ')"

# Prove the core reset stretch and its width at both grades, and run the short core resets
echo "ci: reset stretch proofs"
make reset-proof > build/ci/reset_proof.log 2>&1
gate reset_proof $? "$(grep -E 'RESET (WIDTH|STRETCH PROOF)' build/ci/reset_proof.log | tr '\n' ' ')"
echo "ci: short core resets"
make short-reset-grades > build/ci/short_reset.log 2>&1
gate short_reset $? "$(grep -E 'SHORT RESET' build/ci/short_reset.log | tr '\n' ' ')"
echo "ci: ring resets"
make ring-reset-grades > build/ci/ring_reset.log 2>&1
gate ring_reset $? "$(grep -E '^ring_reset: (PASS|FAIL)' build/ci/ring_reset.log | tr '\n' ' ')"

# Check one lane's products against exact integer products
echo "ci: lane products"
make lane-check > build/ci/lane_check.log 2>&1
gate lane_check $? "$(grep -E 'LANE PRODUCTS' build/ci/lane_check.log | tail -1)"

# Prove the lanes' and the FMA's multiply stages equal to release 1.4's
echo "ci: multiply stage proofs"
make retime-proof > build/ci/retime_proof.log 2>&1
gate retime_proof $? "$(grep -E 'RETIME PROOF' build/ci/retime_proof.log | tail -1)"

# Prove each SRAM wrapper with its clock gate equal to the ungated wrapper
echo "ci: SRAM clock gate proofs"
make sram-gate-proof > build/ci/sram_gate_proof.log 2>&1
gate sram_gate_proof $? "$(grep -E 'SRAM GATE PROOF' build/ci/sram_gate_proof.log | tail -1)"

wait $bench_pid
gate bench_check $? "$(tail -1 build/ci/bench.log)"
grep -E '^(PASS|FAIL|OPEN)|^SIGNOFF' build/ci/bench.log

if [ $status -eq 0 ]; then
    echo "ci: all checks passed or are listed"
else
    echo "ci: FAILED"
fi
exit $status
