#!/usr/bin/env bash
# Tcl script in the router

set -euo pipefail

router=/usr/local/bin/laypnr
[ $# -eq 1 ] || { echo "usage: $0 SCRIPT" >&2; exit 2; }
[ -x $router ] || { echo "run_router: $router is not installed" >&2; exit 3; }
[ -f $1 ] || { echo "run_router: $1 is missing" >&2; exit 3; }

exec $router -no_init -threads ${ROUTER_THREADS:-2} -exit $1
