#!/bin/sh
# usage: tools/log_check.sh LOG
# Fails on constraints that name no object: a port, pin, net, cell or clock that the router did not find,
# or an exception left with an empty list.
set -eu
log=$1
test -s "$log" || { echo "log check: $log is missing or empty"; exit 1; }
if grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' "$log"; then
    echo "log check: constraints above match nothing"
    exit 1
fi
echo "log check: every constraint matched"
