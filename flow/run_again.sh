#!/bin/sh
# ==============================================================================
# run_again.sh : run a stage on the routed database until its detailed route
# no longer stops on DRT-1231
# ==============================================================================
# Usage: run_again.sh OUTPUT LOG COMMAND...
#
# A stage whose detailed route stops on DRT-1231 lists the nets of the pins
# in OUTPUT.access_nets (flow/route_common.tcl) and fails; the next run
# removes their wires in its incremental round. The stage runs at most four
# times, and stops as soon as a run fails for another reason or lists no
# new net. A net is counted once however often it is listed.
out=$1
log=$2
shift 2
rm -f "$out.access_nets"
listed=0
for attempt in 1 2 3 4; do
    "$@" > "$log" 2>&1 && exit 0
    count=0
    test -s "$out.access_nets" && count=$(sort -u "$out.access_nets" | wc -l)
    saved="${log%.log}_$attempt.log"
    mv -f "$log" "$saved"
    if [ "$count" -le "$listed" ]; then
        tail -20 "$saved"
        exit 1
    fi
    echo "$(basename "$log" .log): run $attempt stopped on DRT-1231, $count nets listed in $out.access_nets, running again"
    listed=$count
done
echo "$(basename "$log" .log): still DRT-1231 after four runs"
exit 1
