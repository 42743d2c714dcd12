#!/usr/bin/env bash
# Fails a stage's logs on STA's "not found" warnings and on any error line.
# A DRT-1231 error is the one exception, where the same log also shows the
# ECO's route taking that pin's nets up again (FLW-0065).
set -u
status=0
for log in "$@"; do
    if grep -E 'STA-03(49|51|54|61|63|66)\]' "$log"; then
        echo "$log: a constraint or query matches nothing"
        status=1
    fi
    handled=$(sed -n 's/^\[INFO FLW-0065\] DRT-1231 at \(.*\): the nets of .* are routed again$/[ERROR DRT-1231] Pin \1 does not have access point/p' "$log")
    if grep -E '^\[ERROR|^Error' "$log" | grep -v -x -F -e "${handled:-no handled line}"; then
        echo "$log: error lines"
        status=1
    fi
done
exit $status
