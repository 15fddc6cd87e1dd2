#!/bin/sh
# ==============================================================================
# route.sh : held-wire route of the changed nets, checked and repeated
# ==============================================================================

# The router meets the kept wires as special wiring and misses some spacing
# rules against them (corner spacing on M2 and M3 in run s6e-1). A session that
# reads the routed block as sign-off does checks the changed nets, and each
# kept net in a violation with one of them is routed again with them in the
# next round, from the same guides.
extra=$ECO_DIR/reports/2_route_extra.txt
rm -f "$extra"
touch "$extra"
for round in 1 2 3 4; do
    echo "eco route: round $round, $(wc -l < "$extra") kept nets routed again"
    ECO_ROUTE_EXTRA=$extra $OPENROAD -python -no_splash eco/route_held.py || exit 1
    ECO_ROUTE_EXTRA=$extra ROUTE_CHECK_REPORT=$ECO_DIR/reports/2_route_check_$round.rpt \
        $OPENROAD -no_init -no_splash -threads "$THREADS" -exit eco/s6_eco/route_check.tcl
    status=$?
    [ $status -eq 0 ] && exit 0
    [ $status -eq 3 ] || { echo "eco route: the check of round $round did not run"; exit 1; }
done
echo "eco route: violations on changed nets remain after $round rounds"
exit 1
