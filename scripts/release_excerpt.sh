#!/bin/sh
# Release run excerpt
# Usage: scripts/release_excerpt.sh BUILD_LINK_TARGET TITLE VERDICT > runs/signoff_release_N.txt
# Prints the verdict lines of the project checks' log, the views check's log and the sign-off logs of a
# release run, selected by pattern and unchanged, and the final DEFs' checksums.

set -u
build=$1
echo "$2"
echo "Excerpt: the verdict lines of the project checks' log, the views check's log and the four sign-off logs, selected by pattern, unchanged (scripts/release_excerpt.sh)."
echo "Verdict: $3"
echo
echo
echo "Project checks (make -k), layout l9 and ECO 4:"
grep -E '^(model checks|XPROP|prove:|MUTANT PROOF|REQUEST MONITOR|SRAM GATE|RESET (WIDTH|STRETCH)|SHORT RESET|ring_reset: (PASS|FAIL) \(|release edge:|LANE PRODUCTS|RETIME PROOF|scan_flush:|FLOORPLAN CHECK|CLOCK CHECK|CROSSBAR CHECK|EQUIV |RING RESET PROOF|SLVT CHECK|abort stall:|status reset:|set reset:|scan enable check: (PASS|FAIL)|scan enable check: [0-9]+ of)' \
    "$build/signoff/checks.log"
echo
echo "Views check, l9 and ECO 4 at both grades:"
grep -E '^(views:   func at SS|VIEWS CHECK|VIEWS FAULTS|PIN CHECK)' "$build/signoff/views_check.log"
echo
(cd "$build/.." && md5sum build/che/pnr/8_final.def build/che/eco3/pnr/8_final.def build/che/eco4/pnr/8_final.def 2>/dev/null) ||
    md5sum "$build/che/pnr/8_final.def" "$build/che/eco3/pnr/8_final.def" "$build/che/eco4/pnr/8_final.def"
for name in che_1600 che che_eco4_1600 che_eco4; do
    echo
    echo "== signoff run signoff/$name.toml -j 4 --release"
    grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF|^        (fail|error) ' "$build/signoff/$name.log"
done
