#!/bin/bash
# Run a command in one of N slots, waiting until a slot is free
#
# Usage: scripts/slot_run.sh N DIR COMMAND...
#
# A slot is an flock on DIR/slotI.lock, held until the command ends. The
# command itself does not inherit the lock, so that a process that it leaves
# behind cannot keep the slot. The command's exit status is returned.
set -u
if [ $# -lt 3 ] || ! [[ $1 =~ ^[1-9][0-9]*$ ]]; then
    echo "slot: usage: $0 N DIR COMMAND..., with N at least 1" >&2
    exit 2
fi
slots=$1
dir=$2
shift 2
mkdir -p "$dir"
while :; do
    for i in $(seq 1 "$slots"); do
        exec 9>"$dir/slot$i.lock"
        if flock -n 9; then
            echo "slot: $i of $slots taken at $(date -u +%H:%M:%S) for $1"
            "$@" 9>&-
            exit $?
        fi
        exec 9>&-
    done
    sleep 15
done
