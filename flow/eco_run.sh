#!/bin/bash
# The ECO stage. A run of flow/eco.tcl that stops on pins without access
# point exits with status 3 after naming them in access_pins.txt, and runs
# again with their nets unrouted, at most ECO_ACCESS_RETRIES more times. Every
# attempt writes to the same log, which eco.tcl reads for the pins.
rm -f "$STAGE_DIR/access_pins.txt"
for attempt in $(seq 0 "$ECO_ACCESS_RETRIES"); do
    status=0
    openroad -no_init -no_splash -exit flow/eco.tcl || status=$?
    if [ "$status" -ne 3 ]; then
        exit "$status"
    fi
    echo "eco_run: attempt $attempt stopped on pins without access point"
done
echo "eco_run: still stopping on pins without access point after $ECO_ACCESS_RETRIES more attempts"
exit 1
