#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh    views check rejecting broken views
# ---------------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
cases=tests/cases/views_faults
views=${VIEWS:-build/views}
results=${RESULTS:-build/flow/results/ihp-sg13g2/marabou_dcc/base}
out=build/views_faults
mkdir -p "$out"

passed=0
failed=0

# expect_rejection NAME PATTERN... -- COMMAND...
expect_rejection() {
  local name=$1
  shift
  local patterns=()
  while [ "$1" != "--" ]; do
    patterns+=("$1")
    shift
  done
  shift
  local log=$out/$name.log
  if "$@" > "$log" 2>&1; then
    echo "$name: FAIL the check passed a broken input, see $log"
    failed=$((failed + 1))
    return
  fi
  for pattern in "${patterns[@]}"; do
    if ! grep -q -- "$pattern" "$log"; then
      echo "$name: FAIL the check stopped without '$pattern', see $log"
      failed=$((failed + 1))
      return
    fi
  done
  echo "$name: rejected as expected:"
  grep 'views_agree: ' "$log" | grep -v 'insertion\|ports,\|by edge\|obstructions on' | sed 's/^/  /'
  passed=$((passed + 1))
}

# Small views, whole and broken
toy="--lib $cases/toy.lib --netlist $cases/toy.v"
if python3 scripts/views_agree.py --lef $cases/toy.lef $toy > "$out/toy.log" 2>&1; then
  echo "toy: passed whole, as expected"
  passed=$((passed + 1))
else
  echo "toy: FAIL the check rejected the whole views, see $out/toy.log"
  failed=$((failed + 1))
fi
expect_rejection port_dropped "the LEF lacks port rst_n" -- \
  python3 scripts/views_agree.py --lef $cases/toy_port_dropped.lef $toy
expect_rejection direction_flipped "valid is input in the LEF, output in the netlist" -- \
  python3 scripts/views_agree.py --lef $cases/toy_direction_flipped.lef $toy

# The built abstract, broken three ways
python3 $cases/damage.py "$views/marabou_dcc.lef" "$out/marabou_dcc.lef"
expect_rejection layout \
  "pin blob_valid is on the north edge, the interface places it east" \
  "VDD tap at 293.52 1927.90 on TopMetal2 lies in 0 pins" \
  "is not obstructed on TopMetal1" -- \
  openroad -python -exit -no_splash scripts/views_agree.py --lef "$out/marabou_dcc.lef" \
    --lib "$views"/marabou_dcc_{slow,typ,fast}.lib \
    --netlist "$views/marabou_dcc.v" --physical "$views/marabou_dcc_physical.v" \
    --interface doc/interface.rst --signoff signoff/marabou_dcc.toml --odb "$results/6_final.odb"

echo "views faults: $passed as expected, $failed not"
[ "$failed" -eq 0 ]
