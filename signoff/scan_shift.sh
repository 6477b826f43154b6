#!/usr/bin/env bash
# Scan shift simulation through every chain of the final netlists
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
flow_build=${FLOW_BUILD:-$root/build/flow}
lane_results=$flow_build/lane/results/asap7/lane/base
engine_results=$flow_build/engine/results/asap7/engine/base
lane_netlist=${LANE_NETLIST:-$flow_build/lane/results/asap7/lane/base/6_final.v}
lane_chains=${LANE_CHAINS:-$lane_results/scan_chains.txt}
engine_netlist=${ENGINE_NETLIST:-$engine_results/6_final.v}
engine_chains=${ENGINE_CHAINS:-$engine_results/scan_chains.txt}
work=${SCAN_WORK:-$root/build/scan_shift}
shift_script=$root/signoff/scan/scan_shift.py

for file in "$lane_netlist" "$lane_chains"; do
  [ -f "$file" ] || { echo "scan_shift: $file is missing"; exit 1; }
done

lane() {
  python3 "$shift_script" --top bce_lane --netlist "$1" --chains "$lane_chains" --clock clk --work "$work/$2"
}

engine() {
  python3 "$shift_script" --top bce_engine --netlist "$1" --chains "$engine_chains" \
    --partition-netlist "$lane_netlist" --partition-chains "$lane_chains" --clock clk --clock hclk --work "$work/$2"
}

# One SI pin tied low must fail its chain
broken() {
  mkdir -p "$work/broken"
  sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" "$1" > "$work/broken/$(basename "$1")"
  if cmp -s "$1" "$work/broken/$(basename "$1")"; then
    echo "scan_shift: no SI pin to break in $1"
    exit 1
  fi
  echo "$work/broken/$(basename "$1")"
}

case "${1:-all}" in
  lane)
    lane "$lane_netlist" lane
    ;;
  engine)
    engine "$engine_netlist" engine
    ;;
  all)
    lane "$lane_netlist" lane
    engine "$engine_netlist" engine
    ;;
  self-test)
    if lane "$(broken "$lane_netlist")" lane_broken; then
      echo "scan_shift self-test: a lane netlist with one SI tied low passed"
      exit 1
    fi
    if [ -f "$engine_netlist" ]; then
      if engine "$(broken "$engine_netlist")" engine_broken; then
        echo "scan_shift self-test: an engine netlist with one SI tied low passed"
        exit 1
      fi
    fi
    echo "scan_shift self-test: every broken netlist failed, as it must"
    ;;
  *)
    echo "usage: scan_shift.sh [lane | engine | all | self-test]"
    exit 1
    ;;
esac
