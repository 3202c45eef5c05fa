#!/bin/sh
# ============================================================================
# scan_check.sh : trace the scan chains of a netlist and shift through them
# ============================================================================

# Usage: scan_check.sh NETLIST OUT_DIR [CHAIN_DIR]
# SCAN_SIM holds the simulator's command line, and SPARE_FLOPS the number
# of spare scan flops that must be left off the chains (none unless set).
# With CHAIN_DIR the chains are taken from an earlier trace there instead
# of from NETLIST.

netlist=$1
out_dir=$2
chain_dir=${3:-$out_dir}
here=$(dirname "$0")

if [ -z "$SCAN_SIM" ] || [ ! -f "$netlist" ]; then
  echo "scan_check: FAIL, no simulator command or no netlist $netlist"
  exit 1
fi
mkdir -p "$out_dir"

# Trace
if [ -z "$3" ]; then
  python3 "$here/trace_chains.py" "$netlist" --spare-flops "${SPARE_FLOPS:-0}" \
    --include "$out_dir/chains.svh" --map "$out_dir/chains.txt" > "$out_dir/trace.log" 2>&1
  status=$?
  cat "$out_dir/trace.log"
  [ $status -eq 0 ] || exit 1
fi

# Shift
$SCAN_SIM -I "$chain_dir" "$netlist" "$here/scan_shift_tb.sv" > "$out_dir/shift.log" 2>&1
status=$?
grep '^scan_shift' "$out_dir/shift.log"
[ $status -eq 0 ] && grep -q '^scan_shift: PASS' "$out_dir/shift.log"
