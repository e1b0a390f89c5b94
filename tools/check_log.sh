#!/bin/sh
# ============================================================================
# check_log.sh : stage log findings that must stop the flow
# ============================================================================

# A constraint whose name matches nothing is only a warning of the timer, so
# these codes are turned into a failure here.
log=$1
if grep -E '\[WARNING STA-03(49|51|54|61|63|66)\]' "$log"; then
    echo "$log: a constraint names an object that does not exist"
    exit 1
fi
