#!/usr/bin/env bash
# Lane through global placement, failing on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply
set -euo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)
cores=${NUM_CORES:-8}
build=${FLOW_BUILD:-$root/build/flow}

make --no-print-directory -f flow/flow.mk lane-global-place NUM_CORES="$cores" FLOW_BUILD="$build"

logs=$build/lane/logs/asap7/lane/base
status=0
for mode in func shift capture mbist; do
  make --no-print-directory -C "$FLOW_HOME" run \
    DESIGN_CONFIG="$root/flow/lane/config.mk" WORK_HOME="$build/lane" NUM_CORES="$cores" \
    RUN_SCRIPT="$root/flow/ci_place.tcl" RUN_LOG_NAME_STEM="ci_$mode" CI_MODE="$mode" >/dev/null 2>&1 || status=1
  log=$logs/ci_$mode.log

  # Names in the SDC that match nothing
  if grep -E "^\[WARNING STA-[0-9]+\] .*'[^']*' not found" "$log"; then
    status=1
  fi

  # Unconstrained endpoints and other gaps that check_setup finds
  if grep -E 'unconstrained endpoints|no clock|combinational loops|Error' "$log"; then
    status=1
  fi

  grep '^ci: ' "$log" || status=1
done

if [ "$status" -ne 0 ]; then
  echo "ci_place: FAIL"
  exit 1
fi
echo "ci_place: PASS"
