#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
work_dir=build/checks/four_state
time_limit=${FOUR_STATE_TIME_LIMIT:-600}

fail() {
    echo "four_state_reset: $1"
    echo "FAIL four-state reset: the check could not run"
    exit 1
}

# TOOLS AND KIT
for tool in iverilog vvp timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cell_dir=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_dir=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
mkdir -p "$work_dir" || fail "cannot create $work_dir"
rm -f "$work_dir"/four_state.vvp "$work_dir"/compile.log "$work_dir"/run.log

# SRAM MODELS
# The kit models use mem in a $display before declaring it, which Icarus rejects. The copy declares
# it with the parameters and turns off the per-access messages.
sram_models=()
for cell in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8; do
    source_model=$sram_dir/$cell.v
    [ -f "$source_model" ] || fail "missing $source_model"
    sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
        -e '/parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
        -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
        "$source_model" > "$work_dir/$cell.v" || fail "cannot patch $source_model"
    [ "$(grep -c 'mem \[0:RAM_DEPTH-1\];' "$work_dir/$cell.v")" -eq 1 ] &&
        grep -q 'parameter VERBOSE = 0 ;' "$work_dir/$cell.v" ||
        fail "the patch no longer matches $source_model"
    sram_models+=("$work_dir/$cell.v")
done

# SOURCES
for folder in common tile sector; do
    compgen -G "$rtl_dir/$folder/*.sv" >/dev/null || fail "no RTL in $rtl_dir/$folder"
done
sources=("$rtl_dir"/common/*.sv "$rtl_dir"/sector/*_pkg.sv "$rtl_dir"/tile/*_pkg.sv)
for file in "$rtl_dir"/tile/*.sv; do
    [[ $file == *_pkg.sv ]] || sources+=("$file")
done
for file in "$rtl_dir"/sector/*.sv; do
    [[ $file == *_pkg.sv ]] || sources+=("$file")
done

# COMPILE
echo "four-state reset: RTL from $rtl_dir, kit cell and SRAM models, log in $work_dir"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s four_state_tb -o "$work_dir/four_state.vvp" \
    "$cell_dir/primitives.v" "$cell_dir/sky130_fd_sc_hd.v" "${sram_models[@]}" \
    "${sources[@]}" tb/four_state_tb.sv > "$work_dir/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -f "$work_dir/four_state.vvp" ]; then
    grep -v 'sorry: constant selects' "$work_dir/compile.log" | tail -20
    fail "compilation failed (exit $status)"
fi

# RUN
timeout "$time_limit" vvp -n "$work_dir/four_state.vvp" > "$work_dir/run.log" 2>&1
status=$?
grep -E '^(ERROR|four-state reset:|FOUR_STATE)' "$work_dir/run.log" | head -50
if [ $status -eq 124 ]; then
    echo "FAIL four-state reset: no result within $time_limit s"
    exit 1
fi
if [ $status -ne 0 ]; then
    tail -5 "$work_dir/run.log"
    echo "FAIL four-state reset: the simulator stopped with exit $status"
    exit 1
fi
if grep -q '^FOUR_STATE PASS$' "$work_dir/run.log" && ! grep -q -E '^(ERROR|FOUR_STATE FAIL)' "$work_dir/run.log"; then
    echo "PASS four-state reset: no control output unknown, tracks low until RUN"
    exit 0
fi
if ! grep -q '^FOUR_STATE' "$work_dir/run.log"; then
    echo "FAIL four-state reset: the simulation did not reach its end"
    exit 1
fi
echo "FAIL four-state reset: $(sed -n 's/^four-state reset: .* \([0-9]*\) errors$/\1/p' "$work_dir/run.log") errors"
exit 1
