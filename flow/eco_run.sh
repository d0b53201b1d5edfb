#!/bin/bash
# The ECO stage. A run of flow/eco.tcl that stops on pins without access
# point exits with status 3 after naming them in access_pins.txt, and runs
# again with their nets unrouted, at most ECO_ACCESS_RETRIES more times. Every
# attempt writes to the same log, which eco.tcl reads for the pins. A run
# that still stops so, or that ends with markers (status 4), is followed by
# the last resort: one run with every net unrouted and routed again on its
# global-route guides (ECO_REROUTE_ALL=1).
rm -f "$STAGE_DIR/access_pins.txt"
for attempt in $(seq 0 "$ECO_ACCESS_RETRIES"); do
    status=0
    openroad -no_init -no_splash -exit flow/eco.tcl || status=$?
    if [ "$status" -eq 4 ]; then
        echo "eco_run: attempt $attempt ended with markers"
        break
    fi
    if [ "$status" -ne 3 ]; then
        exit "$status"
    fi
    echo "eco_run: attempt $attempt stopped on pins without access point"
done
echo "eco_run: every net is routed again"
ECO_REROUTE_ALL=1 openroad -no_init -no_splash -exit flow/eco.tcl
