#!/usr/bin/env bash
# Result pad switching simulation; arguments go to sso.py (--help lists them)
set -uo pipefail
cd "$(dirname "$0")/../.."

if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
    echo "FAIL: PDK_ROOT does not hold ihp-sg13g2"
    exit 1
fi
if ! command -v ngspice > /dev/null; then
    echo "FAIL: ngspice not found"
    exit 1
fi

mkdir -p build/sso
python3 tests/sso/sso.py "$@" | tee build/sso/run.log
