#!/bin/bash
# Gate-level simulation with the simulator

# Arguments: file list, top module, then plusargs. Cell timing is left out, as
# the netlist runs from X with the kit's functional models.
set -euo pipefail
command -v poppy > /dev/null || { echo "Error: the simulator poppy is not on PATH"; exit 1; }
files=$1
top=$2
shift 2
exec poppy sim -f "$files" --top "$top" -nospecify --timescale 1ns/1ps "$@"
