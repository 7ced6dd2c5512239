#!/bin/sh
# ===========================================================================
# make_cases.sh   Port budget cases cut from two sign-off runs
# ===========================================================================

# Usage: make_cases.sh HELD_TIMING TIMED_TIMING. Each folder is the timing
# folder of a sign-off run of the base, before and after scan_en was timed
# in shift and capture. Only the SS tables and a few ports are kept.

set -e
here=$(dirname "$0")
ports='clk|scan_clk|scan_en|scan_mode|in_valid|out_valid|scan_in\[0\]|scan_out\[0\]'
for case in held timed; do
  if [ $case = held ]; then source=$1; else source=$2; fi
  for mode in func shift capture; do
    mkdir -p $here/$case/$mode/SS
    {
      echo "# cut by tests/cases/port_budgets/make_cases.sh from a sign-off table"
      grep -P "^port\t($ports)\t" $source/$mode/SS/sta.tsv
      grep -P "^sdc\tset_(case_analysis|input_delay|output_delay)\t.*\tports:($ports)$" $source/$mode/SS/sta.tsv
      echo end
    } > $here/$case/$mode/SS/sta.tsv
  done
done
