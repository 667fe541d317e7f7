#!/bin/bash
# Runs a command in one of the machine's detailed-route slots. A detailed route of the 8-lane
# levels takes about 22 GB, and three at once ran a 48 GiB machine out of memory, so the machine
# keeps to ROUTE_SLOTS of them, whatever makes and checkouts run beside each other.
slots=${ROUTE_SLOTS:-2}
folder=${ROUTE_SLOT_DIR:-/tmp/quercus_utx.route_slots}
mkdir -p "$folder"

while true; do
    for slot in $(seq 1 "$slots"); do
        exec {lock}>"$folder/slot$slot"
        if flock -n "$lock"; then
            echo "route slot $slot of $slots taken at $(date -u +%H:%M:%S)"
            "$@"
            exit $?
        fi
        exec {lock}>&-
    done
    sleep 15
done
