#!/bin/bash
# The FFT block's sources and settings against the checksums taken when its start was accepted
exec "$(dirname "$0")/../../lib/check_frozen.sh" "$(dirname "$0")" 'rtl/*.sv' 'rtl/macros/*.v' 'flow/*.sdc' \
    'flow/*.mk' 'flow/*.tcl' 'flow/flow.sh'
