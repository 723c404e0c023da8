#!/usr/bin/env bash
# Time difference proof
# Proves that the die state's block-wise time subtraction equals a plain
# 52-bit subtraction for every pair of times. The function is taken from the
# RTL file given (the die state by default).
set -u -o pipefail
cd "$(dirname "$0")/../.."

source_file="${1:-rtl/lpa_die_state.sv}"
work="${BUILD_DIR:-build}/equiv"
mkdir -p "$work"

# Cut the function out of the source
function_text=$(sed -n '/^ *function automatic logic \[51:0\] time_difference(/,/^ *endfunction/p' "$source_file")
if [ -z "$function_text" ]; then
  echo "time_difference: no function time_difference in $source_file"
  exit 1
fi

# Wrap it beside a plain subtraction
{
  echo "module time_difference_check (input logic [51:0] later, input logic [51:0] earlier, output logic same);"
  echo "$function_text"
  echo "  assign same = time_difference(later, earlier) == later - earlier;"
  echo "endmodule"
} >"$work/time_difference_check.sv"

# Prove with a SAT solver
echo "time_difference: proving $source_file against a plain subtraction"
if yosys -q -l "$work/time_difference.log" -p "read_slang $work/time_difference_check.sv --top time_difference_check; hierarchy -top time_difference_check; proc; flatten; opt; sat -prove same 1 -verify"; then
  echo "time_difference: proved equal for all 2^104 input pairs"
else
  echo "time_difference: FAILED, see $work/time_difference.log"
  exit 1
fi
