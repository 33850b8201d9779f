#!/usr/bin/env bash
# Scan shift simulation of a netlist

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build_dir=${BUILD_DIR:-$root/build}
database=$(readlink -f "${1:-$build_dir/5_place.odb}")
chain_list=$(readlink -f "${2:-$(dirname "$database")/scan_chains.txt}")
build=$build_dir/scan/$(basename "$database" .odb)
time_limit=${SCAN_TIME_LIMIT:-900}

fail() {
  echo "scan-sim: FAIL: $*" >&2
  exit 1
}

start=$(date +%s)

# Check the tools and inputs
for tool in openroad iverilog awk timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$database" ] || fail "database ${1:-$build_dir/5_place.odb} not found"
[ -f "$chain_list" ] || fail "chain list ${2:-$(dirname "$database")/scan_chains.txt} not found"

# Require Icarus 13 or later
# Older releases leave the delayed clock and enable of the kit's clock gate
# model undriven, so every gated flop would read X.
tools=$(dirname "$(readlink -f "$(command -v iverilog)")")
vvp=$tools/vvp
[ -x "$vvp" ] || fail "vvp not found beside $tools/iverilog"
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
[ -n "$version" ] || fail "cannot read the Icarus version"
[ "$version" -ge 13 ] || fail "Icarus $version found, 13 or later is needed"
echo "scan-sim: using Icarus $version from $tools"

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
libraries=()
for group in AO INVBUF OA SIMPLE; do
  libraries+=("$cells/asap7sc7p5t_${group}_RVT_TT_201020.v")
done
libraries+=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v")
for file in "${libraries[@]}" "$root/tests/scan/scan_tb.sv" "$root/tests/scan/write_netlist.tcl"; do
  [ -f "$file" ] || fail "$file not found"
done

# Read the chain list
# A header line is "chain INDEX CLOCK LENGTH scan_in[INDEX] scan_out[INDEX]"
# and is followed by its flops, one name a line. Anything else is an error.
# Every flop becomes one stage check in the testbench.
mkdir -p "$build" || fail "cannot create $build"
echo "scan-sim: reading $chain_list"
lengths=$(awk -v stages="$build/chain_stages.svh" '
  function error(message) {
    printf "line %d: %s: %s\n", NR, message, $0 > "/dev/stderr"
    failed = 1
    exit 1
  }
  BEGIN { chains = 0 }
  /^#/ { next }
  /^chain / {
    if (NF != 6 || $2 != chains || $4 !~ /^[0-9]+$/ || $4 < 1 \
        || $5 != "scan_in[" $2 "]" || $6 != "scan_out[" $2 "]") {
      error("bad chain header")
    }
    if ($3 != (chains < 8 ? "clk_core" : "clk_reg")) {
      error("chain on the wrong clock")
    }
    if (chains > 0 && flops[chains - 1] != listed[chains - 1]) {
      error("chain " chains - 1 " lists " flops[chains - 1] " flops, not " listed[chains - 1])
    }
    listed[chains] = $4
    flops[chains] = 0
    chains++
    next
  }
  NF == 1 && chains > 0 {
    printf "    check_stage(cycle, %d, %d, dut.\\%s .QN, \"%s\");\n", chains - 1, flops[chains - 1], $1, $1 > stages
    flops[chains - 1]++
    next
  }
  { error("not a chain header or a flop name") }
  END {
    if (failed) {
      exit 1
    }
    if (chains != 9) {
      printf "%d chains listed, not nine\n", chains > "/dev/stderr"
      exit 1
    }
    if (flops[8] != listed[8]) {
      printf "chain 8 lists %d flops, not %d\n", flops[8], listed[8] > "/dev/stderr"
      exit 1
    }
    for (chain = 0; chain < chains; chain++) {
      printf "+length%d=%d ", chain, listed[chain]
    }
  }
' "$chain_list") || fail "chain list $chain_list cannot be parsed"
echo "scan-sim: chain lengths ${lengths//+length/}"

# Write the netlist and the cell map
echo "scan-sim: writing the netlist of $database to $build"
SCAN_DATABASE=$database SCAN_OUTPUT=$build timeout 600 \
  openroad -no_init -no_splash -exit -threads 1 "$root/tests/scan/write_netlist.tcl" \
  > "$build/write_netlist.log" 2>&1
status=$?
grep "^scan-sim" "$build/write_netlist.log"
[ $status -eq 0 ] || { tail -n 20 "$build/write_netlist.log"; fail "openroad exited with $status"; }
for file in fsst_engine.v cell_map.v macros.txt; do
  [ -s "$build/$file" ] || fail "openroad did not write $file"
done

# Find a model for every macro
models=()
while read -r macro; do
  [ -f "$root/models/$macro.v" ] || fail "no model models/$macro.v for macro $macro"
  models+=("$root/models/$macro.v")
done < "$build/macros.txt"

# Compile
echo "scan-sim: compiling the netlist, ${#models[@]} SRAM models and the cell library"
timeout 600 iverilog -g2012 -s fsst_engine_scan_tb -I "$build" -o "$build/scan.vvp" \
  "$root/tests/scan/scan_tb.sv" "$build/fsst_engine.v" "$build/cell_map.v" \
  "${models[@]}" "${libraries[@]}" > "$build/compile.log" 2>&1
status=$?
grep -v -e "sorry: ifnone with an edge-sensitive path" "$build/compile.log"
[ $status -eq 0 ] || fail "iverilog exited with $status"

# Simulate
echo "scan-sim: simulating, limit $time_limit s"
timeout "$time_limit" "$vvp" -n "$build/scan.vvp" $lengths 2>&1 | tee "$build/simulate.log"
status=$?
[ $status -eq 124 ] && fail "simulation timed out after $time_limit s"
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -q "^scan-sim: PASS" "$build/simulate.log" || fail "the testbench did not report a pass"
echo "scan-sim: every chain shifts at its listed length, done in $(( $(date +%s) - start )) s"
