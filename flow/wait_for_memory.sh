#!/bin/bash
# Waits until at least $1 GiB of memory has stayed available for $2 minutes. A sign-off run holds up to 39 GiB
# in its first half hour and about 28 GiB after it, so an ECO stage (8.4 GiB) beside it waits for that.
set -euo pipefail

need_kib=$(( $1 * 1024 * 1024 ))
hold_seconds=$(( $2 * 60 ))
poll_seconds=15
since=$(date +%s)
start=$since

while true; do
    available=$(awk '/^MemAvailable:/ {print $2}' /proc/meminfo)
    now=$(date +%s)
    if [ -z "$available" ]; then
        echo "wait_for_memory: MemAvailable not found in /proc/meminfo" >&2
        exit 1
    fi
    if [ "$available" -lt "$need_kib" ]; then
        since=$now
    elif [ $(( now - since )) -ge "$hold_seconds" ]; then
        echo "wait_for_memory: $1 GiB available for $2 minutes after $(( (now - start) / 60 )) minutes of waiting"
        exit 0
    fi
    sleep $poll_seconds
done
