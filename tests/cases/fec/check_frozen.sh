#!/bin/bash
# The FEC block's sources and settings against the checksums taken when its start was accepted
exec "$(dirname "$0")/../../lib/check_frozen.sh" "$(dirname "$0")" 'rtl/*.sv' 'rtl/*.v' 'rtl/macros/*.v' \
    'flow/*.sdc' 'flow/*.mk' 'flow/*.tcl' 'flow/*.sh' 'flow/*.json' 'design.json'
