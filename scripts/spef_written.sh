#!/usr/bin/env bash
# Waits until the sign-off's parasitics check has written its three SPEF files, then stops the check.
# usage: scripts/spef_written.sh CHECK_DIR PID
# The check starts its timing sessions while it is still writing the typical and slow files (run 18), so a file is
# taken as written only when it exists and no process holds it open for writing.
set -uo pipefail

dir=$1
pid=$2

writing() {
    local fd flags
    for fd in /proc/[0-9]*/fd/*; do
        [[ $(readlink "$fd" 2> /dev/null) == "$dir"/parasitics/*.spef ]] || continue
        flags=$(awk '/^flags:/ {print $2}' "${fd/\/fd\//\/fdinfo\/}" 2> /dev/null)
        [[ -n $flags ]] && (( (8#$flags & 3) != 0 )) && return 0
    done
    return 1
}

written() {
    local corner
    for corner in slow typ fast; do
        compgen -G "$dir/parasitics/${corner}_*.spef" > /dev/null || return 1
    done
    compgen -G "$dir/timing/*/*/sta.log.cmd" > /dev/null || return 1
    ! writing
}

until written; do
    if ! kill -0 "$pid" 2> /dev/null; then
        written
        exit
    fi
    sleep 15
done
kill -- -"$pid" 2> /dev/null || true
wait "$pid" 2> /dev/null || true
exit 0
