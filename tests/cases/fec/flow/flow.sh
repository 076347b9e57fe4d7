#!/usr/bin/env bash
# Stock ORFS run of fec_top on IHP SG13G2: flow.sh full|reduced [--where | --stages [WORK] | report | target ...]
export STOCK_BLOCK=fec STOCK_TOP=fec_top STOCK_PLATFORM=ihp-sg13g2 STOCK_SIZE_VAR=FEC_SIZE
export STOCK_RTL_DIR=${FEC_RTL_DIR:-}
[[ -n $STOCK_RTL_DIR ]] || unset STOCK_RTL_DIR
here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
exec "$here/../../../../flow/stock_flow.sh" "$here/.." "$@"
