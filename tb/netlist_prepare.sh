#!/bin/sh
# Inputs of one netlist simulation
set -u

folder=$1
level=$2
chains=$3
block_chains=$4
netlist=$5
shift 5

mkdir -p "$folder"
rm -f "$folder/problem" "$folder/plusargs" "$folder/files.f" "$folder/sim.log" "$folder/sim.status" "$folder/seconds"
echo "$level" > "$folder/expected"

# Note why the level can't run, and leave the rest to the verdicts
give_up() {
  echo "$*" > "$folder/problem"
  echo "$level: cannot run, $*"
  exit 0
}

# Check every input
for file in ${CELL_MODELS:-} ${REGFILE_MODEL:-} "$netlist" "$@"; do
  [ -r "$file" ] || give_up "no file $file"
done
[ -n "${CELL_MODELS:-}" ] || give_up "no cell models given"
[ -n "${REGFILE_MODEL:-}" ] || give_up "no register file model given"

# Derive each chain's length and polarity
touch "$folder/plusargs"
if [ "$chains" != "-" ]; then
  blocks=""
  if [ "$block_chains" != "-" ]; then
    blocks="-blocks $block_chains"
  fi
  if ! tclsh scripts/scan_chains.tcl "$chains" "$folder/plusargs" $blocks -netlist "$netlist" \
      > "$folder/chains.log" 2>&1; then
    give_up "$(tail -1 "$folder/chains.log")"
  fi
  sed 's/^/  /' "$folder/chains.log"
  count=$(sed -n 's/.*+chains=\([0-9]*\).*/\1/p' "$folder/plusargs")
  : > "$folder/expected"
  chain=0
  while [ "$chain" -lt "$count" ]; do
    echo "$level chain $chain" >> "$folder/expected"
    chain=$((chain + 1))
  done
fi

# Name the kit's cells after the netlists' thresholds
# The kit models only the regular threshold. Every flop and latch output gets
# 20 ps of delay, so that no shift or capture depends on the order in which
# the simulator settles the clock trees, which have no delay.
for flavor in L SL; do
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" \
      -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.02) (\2, /' $CELL_MODELS
done > "$folder/cells.v"

# Start the top's restart generation, which has no reset, from 0x5a
# The four-state simulation would otherwise carry its unknown power-on value
# into the restart answers and every bitmap behind them. The task forces the
# flops' data pins for one core edge during the reset.
flops=""
if [ "$level" = hub ]; then
  flops=$(grep -o '\\u_regs\.generation\[[0-7]\][^ ]* ' "$netlist" | sort -u)
  [ "$(printf '%s\n' "$flops" | grep -c .)" -eq 8 ] || give_up "expected 8 restart generation flops in $netlist"
fi
set -f
{
  echo "task automatic start_unreset_flops();"
  if [ -n "$flops" ]; then
    for flop in $flops; do
      bit=$(printf '%s\n' "$flop" | sed 's/.*generation\[\([0-7]\)\].*/\1/')
      printf "  force dut.%s .D = 1'b%d;\n" "$flop" $(( (0x5a >> bit) & 1 ))
    done
    echo "  @(posedge core_clk);"
    echo "  #0.1;"
    for flop in $flops; do
      printf '  release dut.%s .D;\n' "$flop"
    done
  fi
  echo "endtask"
} > "$folder/unreset_start.svh"
set +f

# List the sources
{
  echo "+incdir+$folder"
  echo "$folder/cells.v"
  echo "$REGFILE_MODEL"
  echo "$netlist"
  for file in "$@"; do
    echo "$file"
  done
} > "$folder/files.f"
