#!/bin/bash
# Gate-level simulations of the chip netlist

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
check=${1:-}
netlist=$(realpath -m "${2:-$root/build/langresse/final/6_final.v}")
build=$(realpath -m "${3:-$root/build/netlist_sim}")
if [ $# -gt 3 ]; then shift 3; else shift $#; fi
extra=("$@")
jobs=${NETLIST_SIM_JOBS:-2}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT FLOW_HOME

fail() {
  echo "$check: $*"
  echo "FAIL $check"
  exit 1
}

case "$check" in
  scan|bist|four_state|capture|output_frame) ;;
  *) echo "usage: scripts/netlist_sim.sh scan|bist|four_state|capture|output_frame [NETLIST] [BUILD_FOLDER] [+plusarg ...]"; echo "FAIL ${check:-netlist_sim}"; exit 1 ;;
esac
cd "$root"
start=$SECONDS

# Check the tools and the netlist
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$netlist" ] || fail "netlist $netlist is missing"
mkdir -p "$build" || fail "cannot create $build"

# Write a Verilog netlist from a database
if [[ "$netlist" == *.odb ]]; then
  command -v openroad > /dev/null || fail "openroad is not installed"
  echo "$check: writing the netlist of $netlist"
  ODB=$netlist NETLIST=$build/netlist.v openroad -no_init -exit -threads 1 scripts/write_sim_netlist.tcl > "$build/write_netlist.log" 2>&1 \
    || fail "openroad could not write the netlist, see $build/write_netlist.log"
  netlist=$build/netlist.v
fi
echo "$check: netlist $netlist"

# Copy the cell models with a flop delay
# Every flop and latch output gets 0.1 ns. The kit's models have zero delay,
# so whether a flop behind a deeper clock tree branch sees its driver's old or
# new Q would depend on the simulator's event order.
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
io=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog
mkdir -p "$build/models"
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.1) (\2, \3);/' "$stdcell/sg13g2_stdcell.v" > "$build/models/sg13g2_stdcell.v" \
  || fail "cannot copy the cell models"
outputs=$(grep -cE '^\s*buf \((Q|Q_N), int_fwire_IQN?\);' "$stdcell/sg13g2_stdcell.v")
delayed=$(grep -c 'buf #(0.1)' "$build/models/sg13g2_stdcell.v")
[ "$delayed" -gt 0 ] && [ "$delayed" -eq "$outputs" ] || fail "delayed $delayed of $outputs flop outputs in the cell models"
echo "$check: cell models with 0.1 ns on $delayed flop and latch outputs"

# Stub the bond pads, which have no model
cat > "$build/models/bondpad.v" <<'EOF'
module bondpad_70x70 (pad);
  inout pad;
endmodule
EOF

models=(
  "$build/models/sg13g2_stdcell.v" "$stdcell/sg13g2_udp.v" "$io/sg13g2_io.v" "$build/models/bondpad.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "cell model $model is missing"
done

# Compile the bench
# FUNCTIONAL selects the memory models without timing checks. Icarus warns
# once per cell about the kit's ifnone edge paths and ignores them.
case "$check" in
  scan) bench=tb/netlist/scan_shift_tb.sv; top=scan_shift_tb; limit=3600 ;;
  bist) bench=tb/netlist/bist_tb.sv; top=bist_tb; limit=1800 ;;
  four_state) bench=tb/netlist/four_state_tb.sv; top=four_state_tb; limit=600 ;;
  capture) bench=tb/netlist/capture_tb.sv; top=capture_tb; limit=1800 ;;
  output_frame) bench=tb/netlist/output_frame_tb.sv; top=output_frame_tb; limit=600 ;;
esac
echo "$check: compiling $bench"
iverilog -g2012 -DFUNCTIONAL -I "$root/tb/netlist" -s $top -o "$build/$check.vvp" "$bench" "$netlist" "${models[@]}" > "$build/$check.compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$build/$check.compile.log" | head -20
[ $status -eq 0 ] || fail "iverilog failed, see $build/$check.compile.log"
echo "$check: compiled in $((SECONDS - start)) s"

# Run one simulation and check its verdict
simulate() {
  local name=$1
  shift
  local log=$build/$name.log
  local begin=$SECONDS
  timeout $limit vvp -n "$build/$check.vvp" "$@" 2>&1 | tee "$log" | sed -u "s/^/[$name] /"
  local status=${PIPESTATUS[0]}
  if grep -q "^CHECK FAIL" "$log"; then
    echo "$name: bench failed after $((SECONDS - begin)) s"
    return 1
  fi
  if [ $status -ne 0 ] || ! grep -q "^CHECK PASS $check" "$log"; then
    echo "$name: no verdict after $((SECONDS - begin)) s (exit $status, limit $limit s)"
    return 1
  fi
  echo "$name: passed in $((SECONDS - begin)) s"
}

# Run several simulations, two at a time
# Each entry is a run name followed by its plusargs. The plusargs given on
# the command line come first, and failed counts the runs that failed.
simulate_all() {
  local pids=()
  local run words index
  failed=0
  for run in "$@"; do
    read -r -a words <<< "$run"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 1; done
    simulate "${words[0]}" "${extra[@]}" "${words[@]:1}" &
    pids+=($!)
  done
  for index in "${!pids[@]}"; do
    wait "${pids[$index]}" || failed=$((failed + 1))
  done
}

case "$check" in
  scan)
    # Trace the chains in the netlist
    echo "scan: tracing the chains"
    python3 scripts/trace_scan_chains.py "$netlist" | tee "$build/scan_trace.log"
    [ ${PIPESTATUS[0]} -eq 0 ] || fail "the chains could not be traced"
    read -r -a lengths < <(sed -n 's/^lengths //p' "$build/scan_trace.log")
    [ ${#lengths[@]} -eq 8 ] || fail "the tracer gave ${#lengths[@]} chain lengths"
    plusargs=()
    for chain in "${!lengths[@]}"; do plusargs+=("+length$chain=${lengths[$chain]}"); done
    # Given plusargs come first, so they override the traced lengths
    simulate scan "${extra[@]}" "${plusargs[@]}" || fail "see $build/scan.log"
    ;;

  bist)
    # Run the good memories and three planted faults, one in each macro type
    runs=(
      "bist_good"
      "bist_fault_line_back_2 +fault_memory=6 +fault_address=37 +fault_bit=13 +fault_value=1"
      "bist_fault_histogram_back +fault_memory=9 +fault_address=300 +fault_bit=5 +fault_value=0"
      "bist_fault_tile_front +fault_memory=10 +fault_address=63 +fault_bit=62 +fault_value=1"
    )
    simulate_all "${runs[@]}"
    for run in "${runs[@]}"; do
      name=${run%% *}
      grep -E "^bist: (bit|memories|BIST_STATUS after the march|irq rose)" "$build/$name.log" | sed "s/^/$name: /"
    done
    [ $failed -eq 0 ] || fail "$failed of ${#runs[@]} runs failed, logs in $build"
    ;;

  four_state)
    simulate four_state "${extra[@]}" || fail "see $build/four_state.log"
    ;;

  capture)
    # Trace the chains and the clock branch of every flop
    echo "capture: tracing the chains and their clock branches"
    python3 scripts/trace_scan_chains.py "$netlist" > "$build/scan_trace.log"
    [ $? -eq 0 ] || { cat "$build/scan_trace.log"; fail "the chains could not be traced"; }
    python3 scripts/trace_clock_branches.py "$netlist" "$build/clock_branches.txt" | tee "$build/branch_trace.log"
    [ ${PIPESTATUS[0]} -eq 0 ] || fail "the clock branches could not be traced"
    lengths=$(sed -n 's/^lengths //p' "$build/scan_trace.log")
    [ -n "$lengths" ] && [ "$lengths" = "$(sed -n 's/^lengths //p' "$build/branch_trace.log")" ] \
      || fail "the chain trace gives lengths '$lengths', the branch trace '$(sed -n 's/^lengths //p' "$build/branch_trace.log")'"
    read -r -a lengths <<< "$lengths"
    plusargs="+branches=$build/clock_branches.txt"
    for chain in "${!lengths[@]}"; do plusargs+=" +length$chain=${lengths[$chain]}"; done

    # Load, capture one domain and unload, once for each tester clock
    # The run without a pulse shows that load and unload alone keep the pattern.
    runs=(
      "capture_none +capture=none +seed=1 $plusargs"
      "capture_clk +capture=clk +seed=2 $plusargs"
      "capture_pix_in_clk +capture=pix_in_clk +seed=3 $plusargs"
      "capture_spi_sclk +capture=spi_sclk +seed=4 $plusargs"
    )
    simulate_all "${runs[@]}"
    for run in "${runs[@]}"; do
      name=${run%% *}
      grep -E "^(branch |capture: [0-9]+ held|ERROR)" "$build/$name.log" | sed "s/^/$name: /"
    done
    [ $failed -eq 0 ] || fail "$failed of ${#runs[@]} runs failed, logs in $build"
    ;;

  output_frame)
    simulate output_frame "${extra[@]}" +case=tests/cases/small +frames=1 || fail "see $build/output_frame.log"
    ;;
esac

echo "$check: finished in $((SECONDS - start)) s"
echo "PASS $check"
