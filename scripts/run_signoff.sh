#!/bin/bash
# Sign-off of the built layout

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD:-$root/build/langresse}
signoff_out=$root/build/signoff/langresse
results=$build/signoff_checks
mkdir -p "$results"
summary=$results/summary.txt
: > "$summary"
failed=0
started=$SECONDS

run_check() {
  local name=$1
  shift
  local begin=$SECONDS
  echo "== $name"
  if "$@" > "$results/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - begin)) s)" | tee -a "$summary"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - begin)) s), see $results/$name.log" | tee -a "$summary"
  fi
  tail -3 "$results/$name.log"
}

# Build the hand-off views from sign-off's extraction
# The views are built ahead of the full run, so that it can compare them
# with the committed ones.
run_check handoff_parasitics signoff run signoff/langresse.toml --only parasitics -j "${NUM_CORES:-8}" --out build/signoff/handoff
run_check handoff env SIGNOFF_DIR="$root/build/signoff/handoff" make --no-print-directory BUILD="$build" NUM_CORES="${NUM_CORES:-8}" handoff

# Run every check of the sign-off command
# The verdict is SIGNOFF OPEN while misses stand in signoff/pending, so the
# exit code alone does not show a pass.
run_check signoff signoff run signoff/langresse.toml --record -j "${NUM_CORES:-8}"
grep -q "^SIGNOFF PASS" "$results/signoff.log" || { failed=$((failed + 1)); echo "MISS signoff: $(tail -1 "$results/signoff.log")" | tee -a "$summary"; }

# Prove the order of the output DDR muxes
run_check ddr_out_proof sby -f tests/formal/ddr_out.sby -d "$results/ddr_out_proof"

# Prove that the datapath reset reaches the output launch only at its clock edges
run_check launch_inputs_proof sby -f tests/formal/launch_inputs.sby --prefix "$results/launch_inputs_proof"

# Simulate the final netlist
for check in scan bist four_state capture output_frame; do
  run_check "netlist_$check" scripts/netlist_sim.sh $check "$build/final/6_final.v" "$results/netlist_$check"
done

# Measure the clock trees on the extracted wires
for corner in slow fast; do
  spef=$(ls "$signoff_out"/parasitics/${corner}_*.spef 2>/dev/null | head -1)
  run_check "clock_tree_$corner" env ODB="$build/final/6_final.odb" CORNER=$corner SPEF="${spef:-missing-$corner.spef}" \
    openroad -no_init -exit -threads 4 scripts/clock_report.tcl
done

# Hold the bond pads to their pad pins' edges
# The command judges the bond pads' pins against the design's slew bound and
# refuses them under [[timing.macro_pin]], where the pads' own pins stand.
for corner in slow typ fast; do
  spef=$(ls "$signoff_out"/parasitics/${corner}_*.spef 2>/dev/null | head -1)
  run_check "bond_pads_$corner" env ODB="$build/final/6_final.odb" CORNER=$corner SPEF="${spef:-missing-$corner.spef}" \
    openroad -no_init -exit scripts/check_bond_pads.tcl
done

# Hold the layout to the floorplan and scan targets
run_check floorplan env ODB="$build/final/6_final.odb" openroad -no_init -exit scripts/check_floorplan.tcl

# Hold the signal wires to Metal1 to Metal5
# The command's top layer check counts the port pins, which sit on the bond
# pads' TopMetal2, so the wires are checked here with the pads set aside.
run_check routing_layers env ODB="$build/final/6_final.odb" openroad -no_init -exit scripts/check_routing_layers.tcl

# Map the supply drop and current density at 1.25 times the workload power
run_check power_maps python3 scripts/power_maps.py "$signoff_out/ir" --odb "$build/final/6_final.odb" --out "$results/power_maps"

echo "sign-off checks finished in $(( (SECONDS - started) / 60 )) min, $failed failed or missed"
cat "$summary"
[ "$failed" -eq 0 ]
