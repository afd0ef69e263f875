#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh    Scan shift simulation of a placed or routed netlist
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:-$root/build/romblon_psf/6_final.odb}
edit=${2:-}
out=${SCAN_SHIFT_OUT:-$root/build/checks/scan_shift}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
models=$flow_home/platforms/asap7/verilog/stdcell

fail() {
  echo "SCAN SHIFT FAIL: $1"
  exit 1
}

# ============================================================================
# Tools and inputs
# ============================================================================

for tool in openroad iverilog vvp awk timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p' | head -n 1)
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later needed, found ${version:-none}"
[ -f "$database" ] || fail "no database $database"
database=$(cd "$(dirname "$database")" && pwd)/$(basename "$database")
if [ -n "$edit" ]; then
  [ -f "$edit" ] || fail "no netlist edit $edit"
  edit=$(cd "$(dirname "$edit")" && pwd)/$(basename "$edit")
fi

# The kit models are RVT only. The netlist is simulated with every cell
# renamed to its RVT twin, which has the same function.
cell_models=()
for group in AO INVBUF OA SEQ SIMPLE; do
  model=$(ls "$models"/asap7sc7p5t_${group}_RVT_*.v 2> /dev/null | head -n 1)
  [ -n "$model" ] || fail "no $group cell models in $models"
  cell_models+=("$model")
done
[ -f "$models/empty.v" ] || fail "no physical cell models in $models"
cell_models+=("$models/empty.v")

cd "$root"
rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"
echo "Database: $database"
[ -z "$edit" ] || echo "Netlist edit: $edit"

# ============================================================================
# Netlist and chain table
# ============================================================================

SCAN_DATABASE=$database SCAN_NETLIST=$out/netlist.v SCAN_TABLE=$out/chains.txt \
SCAN_EDIT=$edit timeout 600 openroad -exit -no_init -threads 2 \
  scripts/scan_netlist.tcl > "$out/netlist.log" 2>&1 \
  || { tail -20 "$out/netlist.log"; fail "netlist not written, see $out/netlist.log"; }
grep -q '^\[ERROR' "$out/netlist.log" && { grep '^\[ERROR' "$out/netlist.log"; fail "errors in $out/netlist.log"; }
grep -e '^\[WARNING' -e 'FLW-091' "$out/netlist.log"
[ -s "$out/netlist.v" ] || fail "empty netlist"
[ -s "$out/chains.txt" ] || fail "empty chain table"

# Every clock edge reaches all flops in one time step through zero-delay
# cells, in an order the simulator does not define. Each scan flop output
# is delayed by 1 ns, so that no flop can take its neighbour's new value
# on the same edge. The new nets are implicit, because Icarus refuses a
# declaration after use.
awk '
  BEGIN { print "`timescale 1ns/1ps" }
  /^ [A-Za-z]/ { gsub(/_ASAP7_75t_(L|SL) /, "_ASAP7_75t_R ") }
  /^ SDFH/ { flop = 1 }
  flop && /\.QN\([^)]/ {
    start = index($0, ".QN(") + 4
    rest = substr($0, start)
    net = substr(rest, 1, index(rest, ")") - 1)
    count++
    sub(/\.QN\([^)]*\)/, ".QN(scan_qn_" count ")")
    delayed[count] = net
  }
  /\);$/ { flop = 0 }
  /^endmodule/ {
    for (i = 1; i <= count; i++) {
      print " assign #1 " delayed[i] " = scan_qn_" i ";"
    }
  }
  { print }
' "$out/netlist.v" > "$out/netlist_sim.v" || fail "netlist not prepared"
delayed=$(grep -c '^ assign #1 ' "$out/netlist_sim.v")
flops=$(awk '$1 == "flops" { print $2 }' "$out/chains.txt")
[ "$delayed" -eq "${flops:--1}" ] || fail "$delayed scan flop outputs delayed, ${flops:-no} scan flops in the database"

# ============================================================================
# Simulation
# ============================================================================

iverilog -g2012 -s scan_shift_tb -o "$out/scan_shift.vvp" \
  tests/scan_shift_tb.sv "$out/netlist_sim.v" "${cell_models[@]}" \
  models/fakeregfile_128x64.sv > "$out/build.log" 2>&1 \
  || { grep -v -e 'sorry: ifnone' -e 'constant selects' "$out/build.log" | head -20; \
       fail "build error, see $out/build.log"; }

# Run, with -N so that $stop exits with 1
timeout 900 vvp -N "$out/scan_shift.vvp" +table="$out/chains.txt" > "$out/run.log" 2>&1
status=$?
grep -v -e '\$finish called' -e '\$stop called' "$out/run.log"

[ $status -ne 124 ] || fail "time-out after 900 s"
grep -q '^SCAN SHIFT FAIL' "$out/run.log" && exit 1
grep -q '^SCAN SHIFT PASS$' "$out/run.log" || fail "simulation ended without a verdict (exit $status)"
[ $status -eq 0 ] || fail "simulator exit $status"
exit 0
