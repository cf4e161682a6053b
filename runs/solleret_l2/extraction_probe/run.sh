#!/bin/sh
# Extraction probe: why the flow reads hold into u_release.rel_ack[46] better than sign-off.
# The same routed top is timed at FF in function with five SPEFs: sign-off's own, the flow's, the
# stock extractor's with and without the kit's via resistances, and the flow's extractor's with
# them. Each hold path goes to OUT/NAME.rpt.
# Usage: run.sh OUT SIGNOFF_RUN_DIR FLOW_BUILD_DIR
set -e
out=$1; signoff_run=$2; flow_build=$3
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
mkdir -p "$out"
# The FF Liberty that sign-off's timing session of func at FF loads, in its order
sed -n 's/^set ::so::libs \[list \(.*\)\]$/\1/p' "$signoff_run/timing/func/FF/sta.tcl" \
  | tr -d '"' | tr ' ' '\n' > "$out/ff_libs.txt"
test -s "$out/ff_libs.txt"
signoff_odb=$signoff_run/layout/final.odb
extract() { # NAME TOOL ODB VIA_R
  PROBE_ODB=$3 PROBE_VIA_R=$4 PROBE_OUT=$out/$1.spef $2 -exit -no_init -threads 1 "$here/extract.tcl" > "$out/$1.extract.log" 2>&1
}
time_path() { # NAME SPEF
  PROBE_LIBS=$out/ff_libs.txt PROBE_ODB=$signoff_odb PROBE_SPEF=$2 PROBE_SDC=$root/constraints/solleret_l2/func.sdc \
  PROBE_ENDPOINT='u_release.rel_ack[46]$_DFF_P_/D' openroad -no_splash -exit -no_init -threads 1 "$here/hold_path.tcl" > "$out/$1.rpt" 2>&1
}
# laypnr reads only its own database, openroad only its own: each extracts the layout it can read.
( extract stock_no_via openroad "$signoff_odb" 0 && time_path stock_no_via "$out/stock_no_via.spef" ) &
( extract stock_via openroad "$signoff_odb" 1 && time_path stock_via "$out/stock_via.spef" ) &
( extract flow_via laypnr "$flow_build/final.odb" 1 && time_path flow_via "$out/flow_via.spef" ) &
time_path signoff "$signoff_run/parasitics/FF.spef" &
time_path flow "$flow_build/final.spef" &
wait
for name in signoff flow stock_no_via stock_via flow_via; do
  printf '%-13s %s\n' "$name" "$(grep 'slack (' "$out/$name.rpt" || echo 'no slack line')"
done
