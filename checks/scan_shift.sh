#!/usr/bin/env bash
set -u

level=$1
work=$2
chains=$3
shift 3
netlists=("$@")                 # the level's own first, then its partitions'
here=$(dirname "$0")
started=$SECONDS

fail() {
  echo "FAIL scan-shift $level: $1"
  echo "scan-shift $level: FAIL, $((SECONDS - started)) s"
  exit 1
}

# INPUTS
for input in "$chains" "${netlists[@]}"; do
  [ -s "$input" ] || fail "no $input"
done
[ -n "${SIMULATE:-}" ] || fail "SIMULATE is not set"
rm -rf "$work"
mkdir -p "$work"

# CELL MODELS
# Every flavour of every standard cell, from the typical Liberty views. Their functions are the same at each corner.
libraries=$(ls "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{R,L,SL}VT_TT_nldm_*.lib* 2> /dev/null)
[ -n "$libraries" ] || fail "no Liberty views under $PLATFORM_DIR/lib/NLDM"
for library in $libraries; do
  echo "read_liberty -overwrite -ignore_miss_func $library"
done > "$work/cells.ys"
echo "write_verilog -noattr $work/cells_raw.v" >> "$work/cells.ys"
yosys -q -s "$work/cells.ys" > "$work/cells.log" 2>&1 || fail "Yosys could not model the cells (see $work/cells.log)"
{ echo '`timescale 1ns / 1ps'; cat "$work/cells_raw.v"; } > "$work/cells.v"
python3 "$here/scan_shift.py" clock-gates "$work/clock_gates.v" $libraries || fail "no clock gate models"

# NETLISTS
sources=()
for netlist in "${netlists[@]}"; do
  stripped=$work/$(basename "$netlist" .v)_logic.v
  python3 "$here/scan_shift.py" strip "$netlist" "$stripped" || fail "could not read $netlist"
  sources+=("$stripped")
done

# BENCH
reg_clk_chain=${REG_CLK_CHAIN:--1}
chain_count=$(grep -c '^chain ' "$chains")
[ "$chain_count" -gt 0 ] || fail "no chain in $chains"
{
  echo "\`define SCAN_LEVEL $level"
  echo "\`define SCAN_CHAINS $chain_count"
  [ "$reg_clk_chain" -ge 0 ] && echo "\`define SCAN_REG_CLK_CHAIN $reg_clk_chain"
} > "$work/level.sv"
cycles=$(python3 "$here/scan_shift.py" cycles "$chains" --reg-clk-chain "$reg_clk_chain") || fail "could not read $chains"
partitions=()
for partition in ${PARTITION_CHAINS:-}; do
  partitions+=(--partition "$partition")
done
python3 "$here/scan_shift.py" probes "$chains" "$work/probes.sv" "${sources[@]}" "${partitions[@]}" \
  --reg-clk-chain "$reg_clk_chain" || fail "the chains file does not match the netlist"

# SHIFT
simulated=$SECONDS
timeout "${TIME_LIMIT:-1800}" $SIMULATE "$work/simulation.log" scan_shift_tb "SCAN-SHIFT TRACED" \
  "$work/level.sv" "$work/cells.v" "$work/clock_gates.v" ${MACRO_MODELS:-} "${sources[@]}" "$work/probes.sv" \
  tests/unit/scan_shift_tb.sv \
  $cycles "+trace=$work/trace.txt"
status=$?
[ $status -eq 124 ] && fail "simulation stopped after ${TIME_LIMIT:-1800} s"
[ $status -eq 0 ] || fail "simulation failed (see $work/simulation.log)"
echo "simulated $((SECONDS - simulated)) s"

# VERDICT
python3 "$here/scan_shift.py" judge "$level" "$chains" "$work/trace.txt" --reg-clk-chain "$reg_clk_chain" \
  --seconds $((SECONDS - started))
