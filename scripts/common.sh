# ============================================================================
# common.sh    Shared steps of the simulation runners
# ============================================================================

# Sourced by a runner after it sets check, the name in its verdict lines.

fail() {
  echo "$check FAIL: $1"
  exit 1
}

# ============================================================================
# Tools and inputs
# ============================================================================

# Every simulation here needs Icarus Verilog 13 or later
need_tools() {
  local tool
  local version
  for tool in "$@"; do
    command -v "$tool" > /dev/null || fail "$tool not found"
  done
  version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p' | head -n 1)
  [ "${version:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later needed, found ${version:-none}"
}

absolute_path() {
  echo "$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"
}

# Arguments: what the file is, and the name of the variable holding its
# path, which is made absolute
absolute_input() {
  local -n input=$2
  [ -f "$input" ] || fail "no $1 $input"
  input=$(absolute_path "$input")
}

# The kit models are RVT only. A netlist is simulated with every cell
# renamed to its RVT twin, which has the same function.
find_cell_models() {
  local models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  local group
  local model
  cell_models=()
  for group in AO INVBUF OA SEQ SIMPLE; do
    model=$(ls "$models"/asap7sc7p5t_${group}_RVT_*.v 2> /dev/null | head -n 1)
    [ -n "$model" ] || fail "no $group cell models in $models"
    cell_models+=("$model")
  done
  [ -f "$models/empty.v" ] || fail "no physical cell models in $models"
  cell_models+=("$models/empty.v")
}

# ============================================================================
# Netlists
# ============================================================================

# Inputs and output folder of a scan run, from the runner's database, edit
# and out
prepare_scan_run() {
  absolute_input database database
  [ -z "$edit" ] || absolute_input "netlist edit" edit
  find_cell_models

  cd "$root"
  rm -rf "$out"
  mkdir -p "$out" || fail "cannot create $out"
  echo "Database: $database"
  [ -z "$edit" ] || echo "Netlist edit: $edit"
}

# Netlist and chain table of the database, with the flop order when an
# argument names its file
write_scan_netlist() {
  SCAN_DATABASE=$database SCAN_NETLIST=$out/netlist.v SCAN_TABLE=$out/chains.txt \
  SCAN_ORDER=${1:-} SCAN_EDIT=$edit timeout 600 openroad -exit -no_init -threads 2 \
    scripts/scan_netlist.tcl > "$out/netlist.log" 2>&1 \
    || { tail -20 "$out/netlist.log"; fail "netlist not written, see $out/netlist.log"; }
  grep -q '^\[ERROR' "$out/netlist.log" && { grep '^\[ERROR' "$out/netlist.log"; fail "errors in $out/netlist.log"; }
  grep -e '^\[WARNING' -e 'FLW-091' "$out/netlist.log"
  [ -s "$out/netlist.v" ] || fail "empty netlist"
  [ -s "$out/chains.txt" ] || fail "empty chain table"
}

# Arguments: netlist, timescale, flop cells (a regular expression), delay
# and the prefix of the new nets. A clock edge reaches all flops in one time
# step through zero-delay cells, in an order the simulator does not define,
# so the QN output of each of these flops is delayed. The new nets are
# implicit, because Icarus refuses a declaration after use.
delay_flop_outputs() {
  awk -v timescale="$2" -v cells="$3" -v delay="$4" -v prefix="$5" '
    BEGIN { print "`timescale " timescale }
    /^ [A-Za-z]/ { gsub(/_ASAP7_75t_(L|SL) /, "_ASAP7_75t_R ") }
    $0 ~ cells { flop = 1 }
    flop && /\.QN\([^)]/ {
      start = index($0, ".QN(") + 4
      rest = substr($0, start)
      net = substr(rest, 1, index(rest, ")") - 1)
      count++
      sub(/\.QN\([^)]*\)/, ".QN(" prefix count ")")
      delayed[count] = net
    }
    /\);$/ { flop = 0 }
    /^endmodule/ {
      for (i = 1; i <= count; i++) {
        print " assign #" delay " " delayed[i] " = " prefix i ";"
      }
    }
    { print }
  ' "$1"
}

# ============================================================================
# Simulation
# ============================================================================

# Arguments: build log, then those of iverilog. The notes on ifnone paths
# and constant selects in the kit models are not errors.
icarus_build() {
  local log=$1
  shift
  iverilog "$@" > "$log" 2>&1 \
    || { grep -v -e 'sorry: ifnone' -e 'constant selects' "$log" | head -20; \
         fail "build error, see $log"; }
}

# Arguments: time limit in seconds, run log, pattern of the pass line, then
# the command. Simulators run with -N, so that $stop exits with 1.
run_simulation() {
  local limit=$1
  local log=$2
  local pass=$3
  local status
  shift 3
  timeout "$limit" "$@" > "$log" 2>&1
  status=$?
  grep -v -e '\$finish called' -e '\$stop called' "$log"

  [ $status -ne 124 ] || fail "time-out after $limit s"
  grep -q "^$check FAIL" "$log" && exit 1
  grep -q "$pass" "$log" || fail "simulation ended without a verdict (exit $status)"
  [ $status -eq 0 ] || fail "simulator exit $status"
}
