#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

tile_input=${1:-build/tile/4_place.odb}
sector_input=${2:-build/sector/4_place.odb}
work_dir=${SCAN_WORK_DIR:-build/checks/scan}
time_limit=${SCAN_TIME_LIMIT:-1800}

fail() {
    echo "scan_shift: $1"
    echo "FAIL scan shift: the check could not run"
    exit 1
}

# TOOLS AND KIT
for tool in iverilog vvp timeout python3; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cell_dir=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_dir=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
for file in "$cell_dir/primitives.v" "$cell_dir/sky130_fd_sc_hd.v"; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work_dir/tile" "$work_dir/sector" || fail "cannot create $work_dir"

# NETLISTS
# The chains are stitched during placement, so the netlists are written from the databases.
netlist_of() {
    local input=$1 output=$2
    rm -f "$output"
    case $input in
        *.v)
            [ -f "$input" ] || fail "missing $input"
            cp "$input" "$output" || fail "cannot copy $input"
            ;;
        *.odb)
            [ -f "$input" ] || fail "missing $input"
            command -v openroad >/dev/null || fail "openroad not found"
            printf 'read_db {%s}\nwrite_verilog {%s}\n' "$input" "$output" > "$output.tcl"
            openroad -no_init -exit "$output.tcl" > "$output.log" 2>&1 || fail "openroad could not write $output (see $output.log)"
            ;;
        *)
            fail "$input is neither a database nor a netlist"
            ;;
    esac
    [ -s "$output" ] || fail "no netlist in $output"
}
netlist_of "$tile_input" "$work_dir/tile.v"
netlist_of "$sector_input" "$work_dir/sector.v"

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

# SIMULATIONS
# The tile runs alone with random latch contents. The sector runs with the tile's netlist in all four
# instances, so chains 0 to 3 are shifted through the tiles' own flops.
failures=0
run_level() {
    local level=$1 level_dir=$work_dir/$1
    local sources=("$cell_dir/primitives.v" "$cell_dir/sky130_fd_sc_hd.v" "$work_dir/tile.v")
    local defines=()
    local watch_options=()
    if [ "$level" = sector ]; then
        sources+=("${sram_models[@]}" "$work_dir/sector.v")
        defines+=(-DSECTOR)
        watch_options+=(--sector-netlist "$work_dir/sector.v")
    fi
    rm -f "$level_dir"/scan_watch.svh "$level_dir"/scan_shift.vvp "$level_dir"/compile.log "$level_dir"/run.log

    python3 scripts/scan_watch.py "$level" "$work_dir/tile.v" "$level_dir/scan_watch.svh" "${watch_options[@]}" ||
        { echo "FAIL scan shift, $level: the netlist could not be read"; failures=$((failures + 1)); return; }

    iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 "${defines[@]}" -I "$level_dir" -s scan_shift_tb \
        -o "$level_dir/scan_shift.vvp" "${sources[@]}" tb/scan_shift_tb.sv > "$level_dir/compile.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] || [ ! -f "$level_dir/scan_shift.vvp" ]; then
        grep -v 'sorry: constant selects' "$level_dir/compile.log" | tail -20
        echo "FAIL scan shift, $level: compilation failed (exit $status)"
        failures=$((failures + 1))
        return
    fi

    local start=$SECONDS
    timeout "$time_limit" vvp -n "$level_dir/scan_shift.vvp" > "$level_dir/run.log" 2>&1
    status=$?
    grep -E '^(ERROR|chain|scan shift:|random load:|run:)' "$level_dir/run.log" | head -40
    if [ $status -eq 124 ]; then
        echo "FAIL scan shift, $level: no result within $time_limit s"
    elif [ $status -ne 0 ]; then
        tail -5 "$level_dir/run.log"
        echo "FAIL scan shift, $level: the simulator stopped with exit $status"
    elif ! grep -q '^SCAN_SHIFT' "$level_dir/run.log"; then
        echo "FAIL scan shift, $level: the simulation did not reach its end"
    elif grep -q '^SCAN_SHIFT PASS$' "$level_dir/run.log" && ! grep -q -E '^(ERROR|SCAN_SHIFT FAIL)' "$level_dir/run.log"; then
        echo "ok   scan shift, $level: every chain has its length, selects and gates held off ($((SECONDS - start)) s)"
        return
    else
        echo "FAIL scan shift, $level: see $level_dir/run.log"
    fi
    failures=$((failures + 1))
}

echo "scan shift: tile from $tile_input, sector from $sector_input, work in $work_dir"
run_level tile
run_level sector

if [ $failures -ne 0 ]; then
    echo "FAIL scan shift: $failures of 2 levels failed"
    exit 1
fi
echo "PASS scan shift: every chain of the tile and the sector shifts its length, no SRAM select or latch gate opens"
exit 0
