#!/usr/bin/env bash
# ==============================================================================
# sim_gate.sh : poppy run of a gate-level testbench
# ==============================================================================

set -euo pipefail

threads=$1
file_list=$2
top=$3
shift 3

# The cell models run without their specify blocks and the SRAM models in
# their functional view, so the netlist starts from X and has no timing.
exec poppy sim -nospecify +define+FUNCTIONAL \
  --threads "$threads" --build-threads "$threads" --seed 1 \
  -f "$file_list" --top "$top" "$@"
