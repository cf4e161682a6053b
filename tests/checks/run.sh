#!/usr/bin/env bash
# Self-test of the project's layout checks. Each check must pass on a good small layout, fail
# on a bad copy of it with its own figure marked FAIL, and refuse to run on a missing input.
# The good inputs are the hand-written bank in tests/cases and a small top written by
# make_top_case.py; every bad input is made from them in a temporary folder.
set -u
cd "$(dirname "$0")/../.."

flow_home=${FLOW_HOME:-/opt/orfs/flow}
lef_dir=$flow_home/platforms/asap7/lef
kit_lefs="$lef_dir/asap7_tech_1x_201209.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
          $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef"
macro_lefs="$lef_dir/fakeram7_64x28.lef $lef_dir/fakeram_256x128.lef $lef_dir/fakeram_256x64.lef
            $lef_dir/fakeregfile_32x46.lef"
lefs=$(echo $kit_lefs $macro_lefs tests/cases/l2_bank_standin.lef)

work=$(mktemp -d "${TMPDIR:-/tmp}/layout-checks.XXXXXX")
trap '[ -n "${KEEP_WORK:-}" ] || rm -rf "$work"' EXIT
bank=tests/cases/l2_bank_small.def
top=$work/solleret_l2.def
pin_order=$work/pin_order.txt
python3 tests/checks/make_top_case.py "$work" || { echo "the small top could not be written"; exit 2; }

passed=0
failed=0

# Literal replacement in a copy: copy SOURCE TARGET OLD NEW [OLD NEW ...]. A pattern that is
# not found stops the self-test, since the bad input would then be the good one.
copy() {
  python3 - "$@" <<'EOF' || exit 2
import sys
source, target, *pairs = sys.argv[1:]
text = open(source).read()
for old, new in zip(pairs[::2], pairs[1::2]):
    if old not in text:
        sys.exit(f"'{old}' is not in {source}")
    text = text.replace(old, new, 1)
open(target, "w").write(text)
EOF
}

# expect OUTCOME CHECK FIGURE DESCRIPTION [VARIABLE=VALUE ...]
# OUTCOME pass: exit 0. fail: exit 1 with FIGURE marked FAIL. cannot: exit 2 with CANNOT RUN.
expect() {
  local outcome=$1 check=$2 figure=$3 description=$4
  shift 4
  local log=$work/$((passed + failed)).$check.log
  if [ "$check" = ir_sum ]; then
    python3 checks/ir_sum.py "$@" > "$log" 2>&1
  elif [ "$check" = flat_timing ]; then
    env FLAT_LEVEL=solleret_l2 FLAT_PARTITIONS=l2_bank FLAT_MODE=func FLAT_CORNER=ss FLAT_LIBERTY="$flat_libs" \
      FLAT_BUILD_ROOT=$flat FLAT_SDC=$flat/func.sdc FLAT_REPORT_DIR=$work/flat "$@" \
      sta -no_splash -exit -threads 1 checks/flat_timing.tcl > "$log" 2>&1
  else
    env CHECK_LEFS="$lefs" CHECK_PIN_ORDER="$pin_order" CHECK_PARTITION_DEF="$bank" "$@" \
      openroad -exit -no_init -threads 1 "checks/$check.tcl" > "$log" 2>&1
  fi
  local status=$?
  local seen=no
  case $outcome in
    pass)   [ $status -eq 0 ] && seen=yes ;;
    fail)   [ $status -eq 1 ] && grep -q "^MEASURE $figure .* FAIL " "$log" && seen=yes ;;
    cannot) [ $status -eq 2 ] && grep -q "^CANNOT RUN" "$log" && seen=yes ;;
  esac
  if [ $seen = yes ]; then
    passed=$((passed + 1))
    echo "ok    $check: $description"
  else
    failed=$((failed + 1))
    echo "MISS  $check: $description (expected $outcome, exit $status)"
    grep -E "^(MEASURE|CANNOT|Error)" "$log" | sed 's/^/      /'
  fi
}

# Good inputs
for check in vt_share hold_buffers utilization scan_chains; do
  expect pass $check - "passes on the small bank" CHECK_DEF=$bank
done
for check in vt_share hold_buffers utilization channels pin_order scan_chains; do
  expect pass $check - "passes on the small top" CHECK_DEF=$top
done

# Threshold share
copy $bank $work/slvt.def "f0 SDFHx1_ASAP7_75t_R" "f0 SDFHx1_ASAP7_75t_SL" "f1 SDFHx1_ASAP7_75t_R" "f1 SDFHx1_ASAP7_75t_SL" \
  "f2 SDFHx1_ASAP7_75t_R" "f2 SDFHx1_ASAP7_75t_SL"
expect fail vt_share l2_bank_slvt_share_pct "fails with 5 of 12 cells SLVT" CHECK_DEF=$work/slvt.def
expect cannot vt_share - "cannot run without its DEF" CHECK_DEF=$work/absent.def

# Hold buffers
copy $bank $work/hold.def "- f6 " "- hold6 " "( f6 " "( hold6 " "( f6 " "( hold6 " "( f6 " "( hold6 " "( f6 " "( hold6 " \
  "( f6 " "( hold6 "
expect fail hold_buffers l2_bank_hold_buffer_area_pct "fails when a flop's area counts as a hold buffer" CHECK_DEF=$work/hold.def
copy $bank $work/hold_master.def "u_buf0 BUFx2_ASAP7_75t_L" "u_buf0 HB4xp67_ASAP7_75t_R" \
  "u_inv0 INVx1_ASAP7_75t_SL" "u_inv0 HB4xp67_ASAP7_75t_R" "u_inv1 INVx1_ASAP7_75t_SL" "u_inv1 HB4xp67_ASAP7_75t_R"
expect fail hold_buffers l2_bank_hold_buffer_area_pct "fails on the kit's hold cells by master" CHECK_DEF=$work/hold_master.def
expect cannot hold_buffers - "cannot run without LEFs" CHECK_DEF=$bank CHECK_LEFS=

# Utilization, keep-outs, orientation, pin sides, routing layers
copy $bank $work/dense.def "DO 2223" "DO 2100" "DO 2223" "DO 2100" "DO 2223" "DO 2100" "DO 2223" "DO 2100" "DO 2223" "DO 2100" \
  "DO 2223" "DO 2100" "DO 2223" "DO 2100" "DO 2223" "DO 2100" "DO 2223" "DO 2100" "DO 2223" "DO 2100" "DO 247" "DO 120"
expect fail utilization l2_bank_utilization_pct "fails at 56% on a core 6.6 um narrower" CHECK_DEF=$work/dense.def
copy $bank $work/keepout.def "ROW ROW_0 asap7sc7p5t 106920 270 N DO 247 BY 1" "ROW ROW_0 asap7sc7p5t 106326 270 N DO 258 BY 1"
expect fail utilization l2_bank_macro_keepout_um "fails on a row 0.51 um from a data macro" CHECK_DEF=$work/keepout.def
copy flow/l2_bank/settings.tcl $work/no_halo.tcl "set macro_halo 1.08" "set macro_halo 0"
expect fail utilization l2_bank_macro_keepout_um "fails on a flow with no halo" CHECK_DEF=$bank CHECK_SETTINGS=$work/no_halo.tcl
copy $bank $work/turned.def "( 43656 270 ) FN" "( 43656 270 ) N"
expect fail utilization l2_bank_macro_orientation_faults "fails on a data macro turned to R0" CHECK_DEF=$work/turned.def
copy $bank $work/apart.def "( 43656 270 ) FN" "( 48656 270 ) FN"
expect fail utilization l2_bank_macro_orientation_faults "fails on a data pair 5 um apart" CHECK_DEF=$work/apart.def
copy $bank $work/tag_turned.def "( 216 92270 ) FN" "( 216 92270 ) N"
expect fail utilization l2_bank_macro_orientation_faults "fails on a tag macro with its pins to the west" CHECK_DEF=$work/tag_turned.def
copy $bank $work/crowded_pins.def "( 26936 270 ) N" "( 18000 270 ) N" "( 43656 270 ) FN" "( 34720 270 ) FN"
expect fail utilization l2_bank_macro_orientation_faults "fails on a data macro 1.06 um in front of the dirty macro's pins" \
  CHECK_DEF=$work/crowded_pins.def
copy $bank $work/pin_south.def "PLACED ( 40296 108540 ) N" "PLACED ( 40296 140 ) N"
expect fail utilization l2_bank_pins_off_side "fails on scan_en on the south edge" CHECK_DEF=$work/pin_south.def
copy flow/l2_bank/settings.tcl $work/m6_signals.tcl "set route_layers M2-M5" "set route_layers M2-M6"
expect fail utilization l2_bank_routing_layer_faults "fails on route_layers M2-M6" CHECK_DEF=$bank CHECK_SETTINGS=$work/m6_signals.tcl
copy $bank $work/pin_m6.def "PORT + LAYER M5 ( -12 -140 ) ( 12 0 ) + PLACED ( 40008 108540 ) N" \
  "PORT + LAYER M6 ( -12 -140 ) ( 12 0 ) + PLACED ( 40008 108540 ) N"
expect fail utilization l2_bank_routing_layer_faults "fails on the clk pin on M6" CHECK_DEF=$work/pin_m6.def
copy $bank $work/supply_m7.def "NEW M1 18 + SHAPE FOLLOWPIN ( 216 105570 ) ( 120258 105570 ) ;" \
  "NEW M1 18 + SHAPE FOLLOWPIN ( 216 105570 ) ( 120258 105570 ) NEW M7 288 + SHAPE STRIPE ( 30000 270 ) ( 30000 108270 ) ;"
expect fail utilization l2_bank_routing_layer_faults "fails on a supply strap on M7" CHECK_DEF=$work/supply_m7.def
copy $bank $work/foreign.def "DESIGN l2_bank ;" "DESIGN l2_other ;"
expect cannot utilization - "cannot run on a design of another name" CHECK_DEF=$work/foreign.def
copy $top $work/top_turned.def "- u_bank5 l2_bank + FIXED ( 40000 40000 ) FS" "- u_bank5 l2_bank + FIXED ( 40000 40000 ) N"
expect fail utilization solleret_l2_macro_orientation_faults "fails on a north bank not mirrored" CHECK_DEF=$work/top_turned.def
copy $top $work/top_swapped.def "- u_bank1 l2_bank + FIXED ( 40000 10000 )" "- u_bank1 l2_bank + FIXED ( 70000 10000 )" \
  "- u_bank2 l2_bank + FIXED ( 70000 10000 )" "- u_bank2 l2_bank + FIXED ( 40000 10000 )"
expect fail utilization solleret_l2_macro_orientation_faults "fails on banks 1 and 2 swapped" CHECK_DEF=$work/top_swapped.def
copy $top $work/top_apb_south.def "PLACED ( 13000 65000 ) N" "PLACED ( 106000 140 ) N"
expect fail utilization solleret_l2_pins_off_side "fails on apb_psel on the south edge" CHECK_DEF=$work/top_apb_south.def
# The top's settings read the bank's outline from beside them.
mkdir -p $work/flow/l2_bank $work/flow/solleret_l2
cp flow/l2_bank/settings.tcl $work/flow/l2_bank/settings.tcl
copy flow/solleret_l2/settings.tcl $work/flow/solleret_l2/settings.tcl "set route_layers M2-M7" "set route_layers M2-M8"
expect fail utilization solleret_l2_routing_layer_faults "fails on route_layers M2-M8" CHECK_DEF=$top \
  CHECK_SETTINGS=$work/flow/solleret_l2/settings.tcl
copy $top $work/top_no_m9.def "    NEW M9 1600 + SHAPE STRIPE ( 25000 270 ) ( 25000 64730 ) ;" " ;" \
  "    NEW M9 1600 + SHAPE STRIPE ( 75000 270 ) ( 75000 64730 ) ;" " ;"
expect fail utilization solleret_l2_routing_layer_faults "fails on a top grid without M9" CHECK_DEF=$work/top_no_m9.def

# Channels and aspect
copy $top $work/wide_channel.def "- u_bank3 l2_bank + FIXED ( 100000 10000 )" "- u_bank3 l2_bank + FIXED ( 103000 10000 )" \
  "- u_bank7 l2_bank + FIXED ( 100000 40000 )" "- u_bank7 l2_bank + FIXED ( 103000 40000 )"
expect fail channels solleret_l2_channel_max_um "fails on a channel of 13 um between u_bank2 and u_bank3" \
  CHECK_DEF=$work/wide_channel.def
copy $top $work/wide_spine.def "- u_bank4 l2_bank + FIXED ( 10000 40000 )" "- u_bank4 l2_bank + FIXED ( 10000 43000 )"
expect fail channels solleret_l2_channel_max_um "fails on a spine of 13 um above u_bank0" CHECK_DEF=$work/wide_spine.def
copy $top $work/tall.def "DIEAREA ( 0 0 ) ( 130000 65000 )" "DIEAREA ( 0 0 ) ( 130000 67000 )"
expect fail channels solleret_l2_die_aspect "fails on a die of 130 x 67 um" CHECK_DEF=$work/tall.def
expect cannot channels - "cannot run on the bank" CHECK_DEF=$bank

# Pin order
copy $top $work/pins_swapped.def "PLACED ( 10000 0 )" "PLACED ( west 0 )" "PLACED ( 12000 0 )" "PLACED ( 10000 0 )" \
  "PLACED ( west 0 )" "PLACED ( 12000 0 )"
expect fail pin_order solleret_l2_south_pins_out_of_order "fails on two south pins swapped" CHECK_DEF=$work/pins_swapped.def
expect fail pin_order solleret_l2_south_pins_out_of_order "fails on apb_psel among the south pins" CHECK_DEF=$work/top_apb_south.def
copy $pin_order $work/order_mem_first.txt "cu7_req_valid
cu7_req_addr[0]
cu7_req_addr[1]
mem0_req_valid
mem0_req_addr[0]
mem0_req_addr[1]" "mem0_req_valid
mem0_req_addr[0]
mem0_req_addr[1]
cu7_req_valid
cu7_req_addr[0]
cu7_req_addr[1]"
expect fail pin_order solleret_l2_pin_order_list_faults "fails on a list with mem0 before cu7" CHECK_DEF=$top CHECK_PIN_ORDER=$work/order_mem_first.txt
copy $pin_order $work/order_split.txt "cu2_req_addr[0]
cu2_req_addr[1]" "cu2_req_addr[1]
cu2_req_addr[0]"
expect fail pin_order solleret_l2_pin_order_list_faults "fails on a bus with its bits reversed" CHECK_DEF=$top CHECK_PIN_ORDER=$work/order_split.txt
expect cannot pin_order - "cannot run without its pin order" CHECK_DEF=$top CHECK_PIN_ORDER=$work/absent.txt

# Scan chains
copy $bank $work/cut.def "- chain0_f0 ( f0 QN ) ( f1 SI ) ( u_inv0 A ) ;" "- chain0_f0 ( f0 QN ) ( u_inv0 A ) ;"
expect fail scan_chains l2_bank_scan_chains_complete "fails on a chain cut after f0" CHECK_DEF=$work/cut.def
copy $bank $work/unbalanced.def "- scan_out[0] ( PIN scan_out[0] ) ( f1 QN ) ;" "- chain0_f1 ( f1 QN ) ( f2 SI ) ;" \
  "- scan_in[1] ( PIN scan_in[1] ) ( f2 SI ) ;" "- scan_in[1] ( PIN scan_in[1] ) ( f3 SI ) ;" \
  "- chain1_f2 ( f2 QN ) ( f3 SI ) ( hold1 A ) ;" "- scan_out[0] ( PIN scan_out[0] ) ( f2 QN ) ( hold1 A ) ;"
expect fail scan_chains l2_bank_scan_chain_spread_pct "fails on chains of 3 and 1 flops" CHECK_DEF=$work/unbalanced.def
copy $bank $work/crossed.def "- scan_out[0] ( PIN scan_out[0] ) ( f1 QN ) ;" "- scan_out[0] ( PIN scan_out[0] ) ( f3 QN ) ;" \
  "- scan_out[1] ( PIN scan_out[1] ) ( f3 QN ) ( f4 D ) ;" "- scan_out[1] ( PIN scan_out[1] ) ( f1 QN ) ( f4 D ) ;"
expect fail scan_chains l2_bank_scan_chains_complete "fails on chains 0 and 1 crossed at their ends" CHECK_DEF=$work/crossed.def
copy $bank $work/off_chain.def "COMPONENTS 27 ;" "COMPONENTS 28 ;
- f8 SDFHx1_ASAP7_75t_R + PLACED ( 19440 105570 ) N ;"
expect fail scan_chains l2_bank_scan_flops_off_chain "fails on a scan flop on no chain" CHECK_DEF=$work/off_chain.def
copy $top $work/top_cut.def "( u_top_flop5 SI )" ""
expect fail scan_chains solleret_l2_scan_chains_complete "fails on top chain 5 cut" CHECK_DEF=$work/top_cut.def
copy $top $work/phase_back.def "( u_top_flop0 CLK ) " "" "- bank_clk2 ( u_testclk.u_bank_clk_mux2.u_mux Y ) ( u_bank2 clk ) ;" \
  "- bank_clk2 ( u_testclk.u_bank_clk_mux2.u_mux Y ) ( u_bank2 clk ) ( u_top_flop0 CLK ) ;"
expect fail scan_chains solleret_l2_scan_phase_faults "fails on chain 0 passing from sclk0 to sclk1" CHECK_DEF=$work/phase_back.def
copy $top $work/order.def "- scan_in[0] ( PIN scan_in[0] ) ( u_bank0 scan_in[0] ) ;" "- scan_in[0] ( PIN scan_in[0] ) ( u_bank1 scan_in[0] ) ;" \
  "- scan_in[4] ( PIN scan_in[4] ) ( u_bank1 scan_in[0] ) ;" "- scan_in[4] ( PIN scan_in[4] ) ( u_bank0 scan_in[0] ) ;"
expect fail scan_chains solleret_l2_scan_chain_order_faults "fails on chains 0 and 4 entering each other's bank" CHECK_DEF=$work/order.def
expect fail scan_chains solleret_l2_scan_chain_spread_pct "fails on the top over unbalanced bank segments" CHECK_DEF=$top \
  CHECK_PARTITION_DEF=$work/unbalanced.def
expect cannot scan_chains - "cannot run on the top without the bank's layout" CHECK_DEF=$top CHECK_PARTITION_DEF=$work/absent.def
expect cannot scan_chains - "cannot run on the top over a cut bank segment" CHECK_DEF=$top CHECK_PARTITION_DEF=$work/cut.def

# Summed IR drop. Each top run is a folder with its report.json and the node voltages of its ir
# check under ir/; a bad copy is made in a folder of its own.
ir=tests/cases/ir
top_func=$ir/solleret_l2_func/report.json
top_shift=$ir/solleret_l2_shift/report.json
ir_copy() {
  rm -rf "$work/$1"
  cp -r "$ir/solleret_l2_func" "$work/$1"
}
good_ir="--func $top_func $ir/l2_bank_func.json --shift $top_shift $ir/l2_bank_shift.json"
expect pass ir_sum - "passes on a top drop of 1.62% and 1.0% at a partition, with 0.31% in the partition" $good_ir
ir_copy partition_high
copy $ir/solleret_l2_func/ir/VDD.voltage.csv $work/partition_high/ir/VDD.voltage.csv "u_bank0,VDD,M1,30.0000,20.0000,0.693000" \
  "u_bank0,VDD,M1,30.0000,20.0000,0.684600"
copy $top_func $work/partition_high/report.json '"text": "1.62 %' '"text": "2.2 %'
expect fail ir_sum ir_sum_func_VDD_pct "fails on a top drop of 2.2% at u_bank0 with 0.31% in the partition" \
  --func $work/partition_high/report.json $ir/l2_bank_func.json --shift $top_shift $ir/l2_bank_shift.json
ir_copy top_high
copy $ir/solleret_l2_func/ir/VDD.voltage.csv $work/top_high/ir/VDD.voltage.csv "u_cell,VDD,M1,10.0000,20.0000,0.688660" \
  "u_cell,VDD,M1,10.0000,20.0000,0.682500"
copy $top_func $work/top_high/report.json '"text": "1.62 %' '"text": "2.5 %'
expect fail ir_sum ir_sum_func_VDD_pct "fails on a top drop of 2.5% away from the partitions" \
  --func $work/top_high/report.json $ir/l2_bank_func.json --shift $top_shift $ir/l2_bank_shift.json
ir_copy other_run
copy $ir/solleret_l2_func/ir/VSS.voltage.csv $work/other_run/ir/VSS.voltage.csv "u_cell,VSS,M1,10.0000,20.0000,0.010360" \
  "u_cell,VSS,M1,10.0000,20.0000,0.013300"
expect cannot ir_sum - "cannot run on voltages of another run than the report's" \
  --func $work/other_run/report.json $ir/l2_bank_func.json --shift $top_shift $ir/l2_bank_shift.json
ir_copy no_partition
copy $ir/solleret_l2_func/ir/VDD.voltage.csv $work/no_partition/ir/VDD.voltage.csv "u_bank0," "u_cell0," "u_bank1," "u_cell1,"
expect cannot ir_sum - "cannot run on voltages without a partition instance" \
  --func $work/no_partition/report.json $ir/l2_bank_func.json --shift $top_shift $ir/l2_bank_shift.json
ir_copy no_voltages
rm "$work/no_voltages/ir/VSS.voltage.csv"
expect cannot ir_sum - "cannot run without the top's voltage file" \
  --func $work/no_voltages/report.json $ir/l2_bank_func.json --shift $top_shift $ir/l2_bank_shift.json
expect cannot ir_sum - "cannot run on a shift run given as the functional one" \
  --func $top_shift $ir/l2_bank_func.json --shift $top_shift $ir/l2_bank_shift.json
expect cannot ir_sum - "cannot run on the partition's run given as the top's" \
  --func $ir/l2_bank_func.json $ir/l2_bank_func.json --shift $top_shift $ir/l2_bank_shift.json
copy $ir/l2_bank_shift.json $work/bank_shift_error.json '"text": "0.2 %' '"text": "no value was measured (got None)'
expect cannot ir_sum - "cannot run on an ir item that measured nothing" \
  --func $top_func $ir/l2_bank_func.json --shift $top_shift $work/bank_shift_error.json
expect cannot ir_sum - "cannot run without a report" \
  --func $top_func $work/absent.json --shift $top_shift $ir/l2_bank_shift.json

# Flat timing. The small top and bank are copied so that each netlist is newer than its SPEF,
# as the views of a route are.
lib_dir=$flow_home/platforms/asap7/lib/NLDM
flat_libs="$lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
           $lib_dir/fakeram7_64x28.lib $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_32x46.lib"
flat=$work/flat_case
flat_copy() {
  rm -rf "$1"
  cp -r tests/cases/flat "$1"
  touch "$1"/*/views/*.v
}
flat_copy $flat
expect pass flat_timing - "passes on the small top with two banks linked flat"
copy $flat/func.sdc $work/flat_fast.sdc "-period 943" "-period 300"
expect fail flat_timing solleret_l2_flat_func_ss_setup_wns_ps "fails on a clock of 300 ps" FLAT_SDC=$work/flat_fast.sdc
flat_copy $work/flat_no_spef
rm $work/flat_no_spef/l2_bank/final.spef
expect cannot flat_timing - "cannot run without the bank's SPEF" FLAT_BUILD_ROOT=$work/flat_no_spef
flat_copy $work/flat_cut_spef
head -n 40 $flat/solleret_l2/final.spef > $work/flat_cut_spef/solleret_l2/final.spef
touch $work/flat_cut_spef/*/views/*.v
expect cannot flat_timing - "cannot run on the top's SPEF cut short" FLAT_BUILD_ROOT=$work/flat_cut_spef
flat_copy $work/flat_foreign_spef
copy $flat/l2_bank/final.spef $work/flat_foreign_spef/l2_bank/final.spef "*I in_buf:A I" "*I in_buffer:A I"
touch $work/flat_foreign_spef/*/views/*.v
expect cannot flat_timing - "cannot run on a bank SPEF that names a missing instance" FLAT_BUILD_ROOT=$work/flat_foreign_spef
flat_copy $work/flat_black_box
copy $flat/l2_bank/views/l2_bank.v $work/flat_black_box/l2_bank/views/l2_bank.v "module l2_bank " "module l2_other "
expect cannot flat_timing - "cannot run when the bank's netlist defines no l2_bank" FLAT_BUILD_ROOT=$work/flat_black_box
flat_copy $work/flat_stale
touch -d '1 hour ago' $work/flat_stale/solleret_l2/views/solleret_l2.v
expect cannot flat_timing - "cannot run on a top netlist older than its SPEF" FLAT_BUILD_ROOT=$work/flat_stale
expect cannot flat_timing - "cannot run without a routed top" FLAT_BUILD_ROOT=$work/absent

# The runner and the pending list
# expect_runner STATUS DESCRIPTION PENDING_ROWS ARGUMENTS...: run_checks.sh must exit with STATUS.
expect_runner() {
  local wanted=$1 description=$2 rows=$3
  shift 3
  printf '%s\n' "$rows" > "$work/pending"
  CHECK_PENDING=$work/pending CHECK_LOG_DIR=$work/logs CHECK_LEFS="$lefs" checks/run_checks.sh "$@" > "$work/runner.log" 2>&1
  local status=$?
  if [ $status -eq "$wanted" ]; then
    passed=$((passed + 1))
    echo "ok    run_checks: $description"
  else
    failed=$((failed + 1))
    echo "MISS  run_checks: $description (expected exit $wanted, exit $status)"
    grep -E "^(OPEN|FAIL)" "$work/runner.log" | sed 's/^/      /'
  fi
}
expect_runner 0 "passes on the small bank" "" layout l2_bank $bank utilization scan_chains
expect_runner 1 "fails on an unlisted miss" "" layout l2_bank $work/dense.def utilization
expect_runner 0 "leaves a miss open while the pending list names its figure" \
  "l2_bank_utilization_pct  56.2%, the outline is too small" layout l2_bank $work/dense.def utilization
expect_runner 1 "fails on a pending row whose figure passes" \
  "l2_bank_utilization_pct  56.2%, the outline is too small" layout l2_bank $bank utilization
expect_runner 1 "fails on a check that can't run, pending or not" \
  "l2_bank_utilization_pct  56.2%, the outline is too small" layout l2_bank $work/absent.def utilization
expect_runner 1 "fails on the summed IR drop without a shift report" "" \
  ir $top_func $ir/l2_bank_func.json $work/absent.json $ir/l2_bank_shift.json

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
