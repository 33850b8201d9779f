#!/usr/bin/env bash
# Four-state reset check of the control outputs

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build}/xcheck

fail() {
  echo "xcheck: FAIL: $*" >&2
  exit 1
}

# Check the tools
for tool in iverilog python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# Require Icarus 13 or later
# Older releases leave the delayed clock and enable of the kit's clock gate
# model undriven, so every gated register would read X.
tools=$(dirname "$(readlink -f "$(command -v iverilog)")")
vvp=$tools/vvp
[ -x "$vvp" ] || fail "vvp not found beside $tools/iverilog"
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
[ -n "$version" ] || fail "cannot read the Icarus version"
[ "$version" -ge 13 ] || fail "Icarus $version found, 13 or later is needed"
echo "xcheck: using Icarus $version from $tools"

# Collect the design sources in the order of design.json
[ -f "$root/design.json" ] || fail "design.json not found"
sources=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") \
  || fail "design.json cannot be read"
files=()
for source in $sources; do
  [ -f "$root/$source" ] || fail "$source not found"
  files+=("$root/$source")
done

# Add the SRAM models and the clock gate cell
models=("$root"/models/*.v)
[ -f "${models[0]}" ] || fail "no SRAM models in models/"
cell_library=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cell_library" ] || fail "$cell_library not found"
bench=("$root/tests/xcheck/xcheck_tb.sv" "$root/tests/xcheck/icg_cells.v")
for file in "${bench[@]}"; do
  [ -f "$file" ] || fail "$file not found"
done

# Compile
mkdir -p "$build" || fail "cannot create $build"
echo "xcheck: compiling ${#files[@]} design files, ${#models[@]} models and the cell library"
iverilog -g2012 -s fsst_engine_xcheck_tb -o "$build/xcheck.vvp" \
  "${bench[@]}" "${files[@]}" "${models[@]}" "$cell_library" > "$build/compile.log" 2>&1
status=$?
grep -v -e "sorry: ifnone with an edge-sensitive path" -e "sorry: constant selects in always_" "$build/compile.log"
[ $status -eq 0 ] || fail "iverilog exited with $status"

# Simulate
echo "xcheck: simulating"
timeout 600 "$vvp" -n "$build/xcheck.vvp" > "$build/simulate.log" 2>&1
status=$?
cat "$build/simulate.log"
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -q "^xcheck: PASS" "$build/simulate.log" || fail "the bench did not report a result"
echo "xcheck: every control output is known after reset"
