#!/bin/bash
# ---------------------------------------------------------------------------
# run.sh    rtl_equiv.py must fail on a labeler with one swapped select
# ---------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

sed 's/: after_below_head;/: !after_below_head;/' rtl/dcc_run_labeler.sv > "$work/labeler.sv"
if cmp -s rtl/dcc_run_labeler.sv "$work/labeler.sv"; then
    echo "rtl_equiv_faults: FAIL the fault was not applied"
    exit 1
fi

if python3 scripts/rtl_equiv.py --base HEAD --module dcc_run_labeler --gate "$work/labeler.sv" > "$work/log" 2>&1; then
    echo "rtl_equiv_faults: FAIL the swapped select passed"
    exit 1
fi
grep -q "rtl_equiv: FAIL" "$work/log" || { echo "rtl_equiv_faults: FAIL no verdict"; tail -5 "$work/log"; exit 1; }
echo "rtl_equiv_faults: PASS the swapped select was found"
