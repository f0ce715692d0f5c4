#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases
scripts=$root/scripts
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
work=$(mktemp -d /tmp/check_cases.XXXXXX)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# expect NAME pass|ITEM COMMAND...
# A case passes when the command exits 0 with no FAIL line (pass), or exits
# non-zero with a FAIL line for ITEM.
expect() {
  local name=$1 want=$2
  shift 2
  "$@" > "$work/out" 2>&1
  local status=$?
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed(, [0-9]+ open)?$' "$work/out" | tail -1)
  if [ "$want" = pass ]; then
    if [ $status -eq 0 ] && [ -n "$summary" ] && ! grep -q '^FAIL' "$work/out"; then
      echo "ok    $name: passes ($summary)"
      passed=$((passed + 1))
      return
    fi
    echo "WRONG $name: expected to pass, exit $status"
  else
    if [ $status -ne 0 ] && [ -n "$summary" ] && grep -q "^FAIL  $want" "$work/out"; then
      echo "ok    $name: fails on $want (exit $status)"
      passed=$((passed + 1))
      return
    fi
    echo "WRONG $name: expected a failure of $want, exit $status"
  fi
  grep -E '^(PASS|FAIL|SKIP)|passed' "$work/out" | sed 's/^/        /'
  failed=$((failed + 1))
}

# FLOORPLAN
floorplan() {
  local def=$1
  shift
  "$scripts/check_floorplan.py" --def "$cases/floorplan/$def" --lef "$cases/floorplan/tiny.lef" \
    --lanes 1 --config "$cases/floorplan/config.mk" --scan-report "$cases/floorplan/chains.txt" \
    --pin-order "$cases/floorplan/pin_order.csv" --no-spares "$@"
}

# The same with the spare settings and without --no-spares
spares() {
  "$scripts/check_floorplan.py" --def "$cases/floorplan/$1" --lef "$cases/floorplan/tiny.lef" \
    --lanes 1 --config "$cases/floorplan/${2:-config_spares.mk}" --scan-report "$cases/floorplan/chains.txt" \
    --pin-order "$cases/floorplan/pin_order.csv"
}

expect floorplan_good pass floorplan good.def
expect floorplan_aspect outline_ratio floorplan bad_aspect.def
expect floorplan_utilization utilization floorplan bad_utilization.def
expect floorplan_pin_edge pins_in_south_west floorplan bad_pin_edge.def
expect floorplan_bus_order pins_order_out_data floorplan bad_bus_order.def
expect floorplan_nak_order pins_out_before_nak floorplan bad_nak_order.def
expect floorplan_orientation macro_orientation floorplan bad_orientation.def
expect floorplan_spacing macro_spacing floorplan bad_spacing.def
expect floorplan_macro_count macro_count floorplan bad_macro_count.def
expect floorplan_pending_stale macro_spacing env CHECK_PENDING="$cases/floorplan/pending_stale" bash -c '"$0" "$@"' "$scripts/check_floorplan.py" --def "$cases/floorplan/good.def" --lef "$cases/floorplan/tiny.lef" --lanes 1 --config "$cases/floorplan/config.mk" --scan-report "$cases/floorplan/chains.txt" --pin-order "$cases/floorplan/pin_order.csv" --no-spares
expect floorplan_pending_open pass env CHECK_PENDING="$cases/floorplan/pending_spacing" bash -c '"$0" "$@"' "$scripts/check_floorplan.py" --def "$cases/floorplan/bad_spacing.def" --lef "$cases/floorplan/tiny.lef" --lanes 1 --config "$cases/floorplan/config.mk" --scan-report "$cases/floorplan/chains.txt" --pin-order "$cases/floorplan/pin_order.csv" --no-spares
expect floorplan_four_lanes macro_count floorplan good.def --lanes 4
expect floorplan_layer routing_top_layer floorplan bad_layer.def
expect floorplan_config_layer flow_max_routing_layer floorplan good.def --config "$cases/floorplan/config_m8.mk"
expect floorplan_no_config flow_max_routing_layer floorplan good.def --config "$work/missing.mk"
expect floorplan_chain_count scan_chains floorplan good.def --scan-report "$cases/floorplan/chains_seven.txt"
expect floorplan_chain_balance scan_balance floorplan good.def --scan-report "$cases/floorplan/chains_unbalanced.txt"
expect floorplan_not_stitched scan_chains floorplan good.def --scan-report "$work/missing.txt"
expect floorplan_not_stitched_skipped pass floorplan good.def --scan-report "$work/missing.txt" --no-scan
expect floorplan_broken_def layout floorplan broken.def
expect floorplan_pin_order pin_order_north floorplan bad_pin_order.def
expect floorplan_pin_order_places pin_order_places floorplan bad_pin_order.def
expect floorplan_no_pin_order pin_order floorplan good.def --pin-order "$work/missing.csv"
expect floorplan_missing_def layout floorplan missing.def
expect floorplan_spares pass spares spares.def
expect floorplan_spares_moved spares_place_dispatch spares bad_spares_moved.def
expect floorplan_spares_missing spares_count_lane0 spares bad_spares_missing.def
expect floorplan_spares_not_set spares spares spares.def config.mk

# UTILIZATION
utilization() {
  "$scripts/check_utilization.py" --def "$cases/floorplan/$1" --lef "$cases/floorplan/tiny.lef"
}

expect utilization_good pass utilization good.def
expect utilization_low utilization utilization bad_utilization.def
expect utilization_broken_def layout utilization broken.def

# VT SHARE
expect vt_share_good pass "$scripts/check_vt_share.py" --verilog "$cases/vt_share/good.v"
expect vt_share_high slvt_share "$scripts/check_vt_share.py" --verilog "$cases/vt_share/bad.v"
expect vt_share_layout slvt_share "$scripts/check_vt_share.py" --def "$cases/floorplan/good.def" --lef "$cases/floorplan/tiny.lef"
expect vt_share_missing slvt_share "$scripts/check_vt_share.py" --verilog "$work/missing.v"

# CLOCK TREE
# The tree case uses the kit's own views, read in place.
# clock_tree SPEF [BUFFER_LIBRARY [SDC]]
clock_tree() {
  local lib=$platform/lib/NLDM
  local buffers=${2-asap7sc7p5t_INVBUF_LVT}
  tclsh "$scripts/check_clock_tree.tcl" --def "$cases/clock_tree/tree.def" \
    --lef "$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
    --ss-libs "${buffers:+$lib/${buffers}_SS_nldm_220122.lib.gz} $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" \
    --ff-libs "${buffers:+$lib/${buffers}_FF_nldm_220122.lib.gz} $lib/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib" \
    --sdc "func=$cases/clock_tree/${3-func.sdc}" --log-dir "$work/clock_tree" --threads 1 --spef "$cases/clock_tree/$1"
}

# The same with the open list carrying the aims' row
clock_tree_listed() {
  CHECK_PENDING="$cases/clock_tree/pending_aims" clock_tree "$@"
}

# clock_tree_sinks SPEF EARLIEST LATEST: the tree's run, then its ss/func
# sink lines against the pins given
clock_tree_sinks() {
  clock_tree "$1" > "$work/sinks.rpt"
  local status=$? passed=0 failed=0 label pin line
  cat "$work/sinks.rpt"
  for label in earliest latest; do
    pin=$2
    [ $label = latest ] && pin=$3
    line=$(grep "^      ss/func clk_core ${label}_sink: " "$work/sinks.rpt")
    if [[ $line == *" ps at $pin ("* ]]; then
      echo "PASS  ss/func clk_core ${label}_sink: $pin"
      passed=$((passed + 1))
    else
      [ -n "$line" ] && line=${line#*: } || line="no such line"
      echo "FAIL  ss/func clk_core ${label}_sink: expected $pin, found $line"
      failed=$((failed + 1))
    fi
  done
  echo "$passed passed, $failed failed"
  [ $status -eq 0 ] && [ $failed -eq 0 ]
}

if [ -d "$platform/lib/NLDM" ]; then
  expect clock_tree_good pass clock_tree good.spef
  expect clock_tree_insertion "ss/func clk_core insertion" clock_tree slow_branch.spef
  expect clock_tree_skew "ff/func clk_core skew" clock_tree slow_branch.spef
  expect clock_tree_slew "ss/func clk_core clock_slew" clock_tree slow_branch.spef
  expect clock_tree_parasitics "ss/func parasitics" clock_tree unannotated.spef
  expect clock_tree_no_view "ss/func timing_views" clock_tree good.spef ""
  expect clock_tree_unclocked "ss/func unclocked" clock_tree good.spef asap7sc7p5t_INVBUF_LVT unclocked.sdc
  expect clock_tree_missing_spef inputs clock_tree missing.spef
else
  echo "WRONG clock_tree: no ASAP7 platform at $platform"
  failed=$((failed + 1))
fi

# FLOW CHECK
# Each bad case is the good run with one file replaced, or removed where the
# replacement is "-".
# flow_check NAME [FILE_IN_BAD DESTINATION]...
flow_check() {
  local name=$1
  shift
  local run=$work/flow_$name
  rm -rf "$run"
  cp -r "$cases/check_flow/good" "$run"
  while [ $# -gt 0 ]; do
    if [ "$1" = - ]; then
      rm -f "$run/$2"
    else
      cp "$cases/check_flow/bad/$1" "$run/$2"
    fi
    shift 2
  done
  python3 "$root/flow/check_flow.py" "$run/reports" "$run/logs" "$run/flow_reports" "$run/pending"
}

expect flow_good pass flow_check good
expect flow_drc_marker router_violations flow_check drc 5_route_drc.rpt flow_reports/5_4_eco_drc.rpt
expect flow_no_eco_drc router_violations flow_check no_eco_drc - flow_reports/5_4_eco_drc.rpt
expect flow_overflow overflow flow_check overflow 5_1_grt.log logs/5_1_grt.log
expect flow_unconstrained unconstrained_endpoints flow_check unconstrained unconstrained.figures reports/5_route.figures
expect flow_unmatched unmatched_constraints flow_check unmatched 4_1_cts.log logs/4_1_cts.log
expect flow_illegal_macro illegal_macros flow_check macro macro.figures reports/5_route.figures
expect flow_unrouted unrouted_nets flow_check unrouted unrouted.figures reports/5_route.figures
expect flow_open_supply unconnected_supply_pins flow_check supply supply.figures reports/5_route.figures
expect flow_slack setup_slack flow_check slack setup.figures reports/5_route.figures
expect flow_slack_pending pass flow_check slack_pending setup.figures reports/5_route.figures pending_slack pending
expect flow_drc_pending pass flow_check drc_pending 5_route_drc.rpt flow_reports/5_4_eco_drc.rpt pending_routing pending
expect flow_no_route_report routed_report flow_check no_report - reports/5_route.figures

# SIMULATION CHECKS
# The simulator's commands stand in make, so each case runs a check target
# with its inputs replaced.
sim_check() {
  make -s --no-print-directory -C "$root" "$@"
}

scan_flush() {
  sim_check check-scan-flush SIM_DIR="$work/scan_$1" SCAN_NETLIST="$cases/scan/$1" SCAN_REPORT="$cases/scan/${2:-chains.rpt}"
}

expect scan_flush_good pass scan_flush good.v
expect scan_flush_clock scan_chain_6_flush scan_flush bad_clock.v
expect scan_flush_inverter scan_chain_2_polarity scan_flush bad_inverter.v
expect scan_flush_report scan_chain_4_length scan_flush good.v chains_long.rpt
expect scan_flush_no_netlist scan_structure scan_flush missing.v

# xprop_rtl EDIT FILE: the RTL with one file edited by a sed script
xprop_rtl() {
  local copy=$work/xprop_rtl
  rm -rf "$copy" && mkdir -p "$copy" && cp "$root"/rtl/*.sv "$copy"/
  sed -f "$cases/xprop/$1" "$root/rtl/$2" > "$copy/$2"
  if cmp -s "$root/rtl/$2" "$copy/$2"; then
    echo "the edit $1 leaves rtl/$2 unchanged"
    return 1
  fi
  sim_check check-xprop XPROP_VIEWS=rtl SIM_DIR="$work/xprop_rtl_run" \
    XPROP_RTL_FILES="$copy/buteo_pkg.sv $(ls "$copy"/*.sv | grep -v '/buteo_pkg.sv$' | tr '\n' ' ')"
}

expect xprop_valid_reset rtl_out_valid xprop_rtl egress_valid_no_reset.sed egress.sv
expect xprop_no_netlist netlist_run sim_check check-xprop XPROP_VIEWS=netlist XPROP_NETLIST="$work/missing.v" SIM_DIR="$work/xprop_missing"

# bench_rtl EDIT FILE RUN: one bench run on the RTL with one file edited
bench_rtl() {
  local copy=$work/bench_rtl
  rm -rf "$copy" && mkdir -p "$copy" && cp "$root"/rtl/*.sv "$copy"/
  sed -f "$cases/bench/$1" "$root/rtl/$2" > "$copy/$2"
  if cmp -s "$root/rtl/$2" "$copy/$2"; then
    echo "the edit $1 leaves rtl/$2 unchanged"
    return 1
  fi
  sim_check check-bench-xprop BENCH_RUNS="$3" SIM_DIR="$work/bench_rtl_run" \
    BENCH_RTL_FILES="$copy/buteo_pkg.sv $(ls "$copy"/*.sv | grep -v '/buteo_pkg.sv$' | tr '\n' ' ')"
}

expect bench_health_collision bench_test_workload bench_rtl lane0_first_blocked_inverted.sed lane.sv +test=workload
# The bench's verdict, with the reset pin checkers' summaries after it
expect bench_verdict_first pass python3 "$scripts/sim_judge.py" bench --label workload \
  --log "$cases/bench/verdict_then_checkers.log"
expect bench_no_verdict bench_workload python3 "$scripts/sim_judge.py" bench --label workload \
  --log "$cases/bench/no_verdict.log"
expect bench_unwritten_routes bench_test_saturate sim_check check-bench-xprop BENCH_RUNS=+test=saturate BENCH_POWER_UP= \
  SIM_DIR="$work/bench_unwritten"
# Each edit brings back a fault that the bench must catch, or adds a cycle to the path to L0
expect bench_drain_long bench_test_replay bench_rtl replay_hold_long.sed replay.sv +test=replay
expect bench_resend_held bench_test_replay bench_rtl egress_skip_behind_wait.sed egress.sv +test=replay
expect bench_route_command_reset bench_test_reset_core bench_rtl csr_answer_cleared.sed csr.sv +test=reset_core
expect bench_lookup_latency bench_test_workload bench_rtl fifo_sync_three.sed beat_fifo.sv +test=workload

# edited_rtl EDIT FILE: a copy of the RTL in $work/edited_rtl with one file edited
edited_rtl() {
  local copy=$work/edited_rtl
  rm -rf "$copy" && mkdir -p "$copy" && cp "$root"/rtl/*.sv "$copy"/
  sed -f "$cases/bench/$1" "$root/rtl/$2" > "$copy/$2"
  if cmp -s "$root/rtl/$2" "$copy/$2"; then
    echo "the edit $1 leaves rtl/$2 unchanged"
    return 1
  fi
}

# bench_lanes_rtl EDIT FILE RUN: one bench run at two lanes on the edited RTL
bench_lanes_rtl() {
  edited_rtl "$1" "$2" || return 1
  local copy=$work/edited_rtl
  sim_check check-bench-lanes BENCH_RUNS="$3" SIM_DIR="$work/bench_lanes_run" \
    BENCH_RTL_FILES="$copy/buteo_pkg.sv $(ls "$copy"/*.sv | grep -v '/buteo_pkg.sv$' | tr '\n' ' ')"
}

# unit_rtl EDIT FILE RUN: one run of the crossing benches on the edited RTL
unit_rtl() {
  edited_rtl "$1" "$2" || return 1
  sim_check check-crossing-units UNIT_RUNS="$3" UNIT_RTL="$work/edited_rtl" SIM_DIR="$work/unit_run"
}

expect bench_lanes_half_beat bench_lanes2_test_reset_link bench_lanes_rtl dispatch_phase_kept.sed dispatch.sv +test=reset_link
# A configuration rule that matches no instance leaves the design at four lanes
expect bench_lanes_count lanes2_count sim_check check-bench-lanes BENCH_RUNS=+test=backtoback \
  BENCH_LANES_INSTANCE=buteo_rte_tb.missing SIM_DIR="$work/bench_lanes_count"
expect unit_flush_step bench_unit_flush unit_rtl fifo_stop_direct.sed beat_fifo.sv flush
expect unit_answer_cleared bench_unit_answer unit_rtl csr_answer_cleared.sed csr.sv answer
# A bound of 709 ps lets two changes of the read pointer meet at one link edge
expect unit_read_pointer_709 bench_unit_read_pointer sim_check check-crossing-units UNIT_RUNS=read_pointer \
  CROSSINGS_TCL="$cases/bench/crossings_709.tcl" SIM_DIR="$work/unit_709"
expect unit_read_pointer_no_bound read_pointer_bound sim_check check-crossing-units UNIT_RUNS=read_pointer \
  CROSSINGS_TCL="$work/missing.tcl" SIM_DIR="$work/unit_no_bound"

expect clock_ctrl_rtl_open_gate rtl_core_seed1 sim_check check-clock-ctrl-rtl \
  CLOCK_CTRL_RTL="$cases/clock_ctrl/open_gate.sv" CLOCK_UNITS="core link" SIM_SEEDS=1 SIM_DIR="$work/clock_rtl"
expect clock_ctrl_rtl_ring_exit rtl_ring_seed1 sim_check check-clock-ctrl-rtl \
  CLOCK_MUX_RTL="$cases/clock_ctrl/ring_without_test_mode.sv" CLOCK_UNITS=ring SIM_SEEDS=1 SIM_DIR="$work/clock_ring"
expect clock_ctrl_netlist_tied netlist_core_seed1 sim_check check-clock-ctrl-netlist \
  CLOCK_CTRL_NETLIST="$cases/clock_ctrl/tied_enable.v" CLOCK_UNITS="core link" SIM_SEEDS=1 SIM_DIR="$work/clock_tied"
expect clock_ctrl_netlist_ring pass sim_check check-clock-ctrl-netlist \
  CLOCK_CTRL_NETLIST="$cases/clock_ctrl/ring_mux.v" CLOCK_UNITS=ring SIM_SEEDS=1 SIM_DIR="$work/clock_ring_netlist"
expect clock_ctrl_netlist_missing u_clock_ctrl_core_extraction sim_check check-clock-ctrl-netlist \
  CLOCK_CTRL_NETLIST="$cases/scan/good.v" SIM_SEEDS=1 SIM_DIR="$work/clock_missing"

# clock_timed SDF: the gate-level ring mux with the delays of one SDF at SS.
# ring_narrow.sdf gives the leaf buffer 1.95 ns to rise and 20 ps to fall,
# which leaves 70 ps of each ring pulse at the register.
clock_timed() {
  sim_check check-clock-ctrl-timed CLOCK_CTRL_NETLIST="$cases/clock_ctrl/ring_mux.v" CLOCK_SDF_SS="$1" \
    CLOCK_CORNERS=SS CLOCK_UNITS=ring CLOCK_TIMED_SEEDS=1 SIM_DIR="$work/clock_timed"
}

expect clock_ctrl_timed_good pass clock_timed "$cases/clock_ctrl/ring_delays.sdf"
expect clock_ctrl_timed_narrow timed_SS_ring_seed1 clock_timed "$cases/clock_ctrl/ring_narrow.sdf"
expect clock_ctrl_timed_no_sdf SS_ring_delays clock_timed "$work/missing.sdf"

# The bad tester releases the reset pins inside a capture, next to the edges
# of their domains.
expect reset_pins_good pass sim_check check-reset-pins SIM_DIR="$work/reset_pins_good"
expect reset_pins_in_capture reset_pin_core sim_check check-reset-pins SIM_DIR="$work/reset_pins_bad" \
  RESET_PINS_ARGS="$(cat "$cases/reset_pins/in_capture.args")"
expect reset_pins_unbound reset_pin_ring python3 "$scripts/sim_judge.py" reset_pins --label reset_all \
  --log "$cases/reset_pins/unbound.log"

# FORMAL PROOFS
# formal_rtl EDIT FILE PROOF: one proof on a copy of the sources with one RTL
# file edited by a sed script
formal_rtl() {
  local copy=$work/formal_source
  rm -rf "$copy" && mkdir -p "$copy" && cp -r "$root/rtl" "$root/formal" "$copy"/
  sed -f "$cases/formal/$1" "$root/rtl/$2" > "$copy/rtl/$2"
  if cmp -s "$root/rtl/$2" "$copy/rtl/$2"; then
    echo "the edit $1 leaves rtl/$2 unchanged"
    return 1
  fi
  sim_check formal FORMAL_SOURCE="$copy" FORMAL_DIR="$work/formal_run" FORMAL_PROOFS="$3"
}

expect formal_write_settle dispatch_prove formal_rtl dispatch_settle_four.sed dispatch.sv dispatch
expect formal_read_clock_free macro_clock formal_rtl regfile_read_free.sed sram_regfile.sv macro_clock
expect formal_read_wrong_clock macro_clock formal_rtl regfile_read_wrong_clock.sed sram_regfile.sv macro_clock
# Output stages that differ from release 1.4's at the ports
expect formal_egress_pointer_on_head_go egress_output formal_rtl egress_pointer_on_head_go.sed egress.sv egress_output
expect formal_egress_data_without_take egress_output formal_rtl egress_data_without_take.sed egress.sv egress_output
expect formal_egress_skip_keeps_credit egress_output formal_rtl egress_skip_keeps_credit.sed egress.sv egress_output
expect formal_no_source lane sim_check formal FORMAL_SOURCE="$work/missing" FORMAL_DIR="$work/formal_missing" FORMAL_PROOFS=lane

# ROUTED LAYOUT CHECKS
expect utilization_tall outline_ratio "$scripts/check_utilization.py" --def "$cases/utilization/tall.def" --lef "$cases/floorplan/tiny.lef"
expect utilization_dense utilization "$scripts/check_utilization.py" --def "$cases/utilization/dense.def" --lef "$cases/floorplan/tiny.lef"
expect utilization_near utilization "$scripts/check_utilization.py" --def "$cases/utilization/near.def" --lef "$cases/floorplan/tiny.lef"
expect vt_share_layout_low pass "$scripts/check_vt_share.py" --def "$cases/vt_share/low.def" --lef "$cases/floorplan/tiny.lef"
expect vt_share_unknown_cell cell_names "$scripts/check_vt_share.py" --verilog "$cases/vt_share/unknown.v"

if [ -d "$platform/lib/NLDM" ]; then
  expect clock_tree_from_pin pass clock_tree far_tree.spef asap7sc7p5t_INVBUF_LVT driven.sdc
  # The plan's aims: a tree between aim and limit fails unless the open list
  # carries the aims, and a listed row fails once every aim is met.
  expect clock_tree_aim "ss/func clk_core insertion_aim" clock_tree aim_tree.spef asap7sc7p5t_INVBUF_LVT driven.sdc
  expect clock_tree_aim_open pass clock_tree_listed aim_tree.spef asap7sc7p5t_INVBUF_LVT driven.sdc
  expect clock_tree_aim_stale aims clock_tree_listed far_tree.spef asap7sc7p5t_INVBUF_LVT driven.sdc
  # The sink lines name the tree's own extremes. swapped.spef hangs ff_0 on
  # the far branch, which makes it the latest sink.
  expect clock_tree_sinks pass clock_tree_sinks good.spef ff_0/CLK ff_1/CLK
  expect clock_tree_sinks_swapped "ss/func clk_core earliest_sink" clock_tree_sinks swapped.spef ff_0/CLK ff_1/CLK
fi

# HAND-OFF VIEWS
# views [LEF SS_MODEL FF_MODEL SS_ARCS FF_ARCS HANDOFF_SLACKS]: the small
# block's views with one file replaced
views() {
  local c=$cases/views
  python3 "$scripts/check_views.py" --top block --lef "$c/${1:-block.lef}" --def "$c/block.def" --netlist "$c/block.v" \
    --liberty ss "$c/${2:-block_ss.lib}" "$c/kit_ss.lib" --liberty ff "$c/${3:-block_ff.lib}" "$c/kit_ff.lib" \
    --arcs ss "$c/flat_ss.tsv" "$c/${4:-model_ss.tsv}" --arcs ff "$c/flat_ff.tsv" "$c/${5:-model_ff.tsv}" \
    --sdc func "$c/func_project.tsv" "$c/${6:-func_handoff.tsv}"
}

expect views_good pass views
expect views_moved_pin lef_pins views moved_pin.lef
expect views_missing_port ports views "" missing_port.lib
expect views_slow_as_fast liberty_ff_conditions views "" "" slow_as_fast.lib
expect views_slow_output arcs_ff_clock_to_output_early views "" "" "" "" slow_output_ff.tsv
expect views_untimed_port arcs_ss_setup views "" "" "" untimed_ss.tsv
expect views_lost_reference sdc_func views "" "" "" "" "" func_no_reference.tsv
expect views_broken_table views views "" "" "" "" "" broken.tsv
expect views_missing_model views views "" missing.lib

# layout_check TARGET: a make target of the routed layout without the
# flow's final files
layout_check() {
  make -s --no-print-directory -C "$root" "$1" FLOW_RESULTS="$work/no_flow" REPORT_DIR="$work/layout_reports"
}

expect layout_clock_tree_no_layout inputs layout_check check-clock-tree
expect layout_utilization_no_layout inputs layout_check check-utilization
expect layout_vt_share_no_layout inputs layout_check check-vt-share

# TIMING EXCEPTIONS
# Each case is the good sign-off run with some reports replaced, or removed
# where the replacement is "-". A replacement is read from bad/ unless it
# names its own folder.
# exceptions_check NAME [REPLACEMENT DESTINATION]...
exceptions_check() {
  local name=$1
  shift
  local run=$work/exceptions_$name
  rm -rf "$run"
  cp -r "$cases/exceptions/good" "$run"
  while [ $# -gt 0 ]; do
    if [ "$1" = - ]; then
      rm -f "$run/$2"
    elif [[ $1 == */* ]]; then
      cp "$cases/exceptions/$1" "$run/$2"
    else
      cp "$cases/exceptions/bad/$1" "$run/$2"
    fi
    shift 2
  done
  "$scripts/exceptions.py" --signoff "$run" --root "$cases/exceptions" --config signoff.toml --closure-modes capture
}

expect exceptions_good pass exceptions_check good
expect exceptions_count excepted_endpoints exceptions_check count count.json report.json
expect exceptions_no_audit inputs exceptions_check no_audit - timing/capture/SS/audit.tsv
expect exceptions_truncated_audit inputs exceptions_check truncated truncated_audit.tsv timing/capture/SS/audit.tsv
expect exceptions_no_report inputs exceptions_check no_report - report.json
expect exceptions_no_link_group setup/capture/SS/clk_link exceptions_check no_link setup_no_link.rpt timing/capture/SS/setup.rpt
expect exceptions_no_hold_report closure/capture exceptions_check no_hold - timing/capture/FF/hold.rpt
expect exceptions_uncertainty uncertainty/capture/SS/clk_core/setup exceptions_check uncertainty uncertainty_sta.tsv timing/capture/SS/sta.tsv
expect exceptions_unsynchronized crossings/capture exceptions_check unsynchronized \
  unsynchronized_audit.tsv timing/capture/SS/audit.tsv unsynchronized_sta.tsv timing/capture/SS/sta.tsv unsynchronized.json report.json

# lockup_check NAME: a lockup latch path from clk_link, ending where the
# audit lockup/NAME_audit.tsv says
lockup_check() {
  exceptions_check "lockup_$1" "lockup/$1_audit.tsv" timing/capture/SS/audit.tsv \
    lockup/sta.tsv timing/capture/SS/sta.tsv lockup/report.json report.json
}

expect exceptions_lockup_synchronizer pass lockup_check synchronizer
expect exceptions_lockup_plain crossings/capture lockup_check plain
expect exceptions_lockup_second_stage crossings/capture lockup_check second_stage
expect exceptions_lockup_data_pin crossings/capture lockup_check data_pin
expect exceptions_no_top rtl "$scripts/exceptions.py" --signoff "$cases/exceptions/good" --root "$cases/exceptions" \
  --config signoff.toml --closure-modes capture --top missing

# A configuration whose modes and scan entries come from a second included file
split_config() {
  "$scripts/exceptions.py" --signoff "$cases/exceptions/good" --root "$cases/exceptions" --config "$1" --closure-modes capture
}

expect exceptions_split_config pass split_config split.toml
expect exceptions_split_missing inputs split_config split_missing.toml
expect exceptions_split_no_limits inputs split_config split_no_limits.toml

# HOLD BUFFERS
expect hold_buffers_good pass "$scripts/check_hold_buffers.py" "$cases/hold_buffers/census.rpt" --limit 10000
expect hold_buffers_over hold_buffers "$scripts/check_hold_buffers.py" "$cases/hold_buffers/over.rpt" --limit 10000
expect hold_buffers_short census "$scripts/check_hold_buffers.py" "$cases/hold_buffers/short.rpt" --limit 10000
expect hold_buffers_missing census "$scripts/check_hold_buffers.py" "$cases/hold_buffers/none.rpt" --limit 10000

# ECO TIMING AGAINST SIGN-OFF
eco_timing() {
  "$root/eco/timing_compare.py" --ends "$cases/eco_timing/ends.txt" --sessions "$cases/eco_timing/$1" \
    --signoff "$cases/eco_timing/signoff" --mode func --corner SS
}

expect eco_timing_good pass eco_timing good
expect eco_timing_drift func/SS eco_timing drift
expect eco_timing_negative func/SS eco_timing negative
expect eco_timing_missing inputs eco_timing none

# OUTPUT STAGE POWER
# The measurement prints tables and stops with "output_power: ITEM: reason"
# on a bad input, so the case turns its verdict into result lines.
# output_power TSV NETLIST [REPORT]: two banks of two bits, with "-" for no
# report.json
output_power() {
  local run=$work/output_power case=$cases/output_power
  rm -rf "$run" && mkdir -p "$run/power"
  cp "$case/$1" "$run/power/instances.tsv"
  [ "${3-report.json}" = - ] || cp "$case/${3-report.json}" "$run/report.json"
  if python3 "$scripts/output_power.py" --banks 2 --bits 2 --run case "$run" "$case/$2" \
      > "$work/output_power.out" 2> "$work/output_power.err"; then
    cat "$work/output_power.out"
    # 20 cells of 1 uW, and 3 of the 5 pins on the leaf buffer's 5 uW
    if grep -q '^output stage  *20  *0\.0120  *0\.0060  *0\.0020  *0\.0200$' "$work/output_power.out" &&
        grep -q '^clock leaf share  *1  *0\.0018  *0\.0009  *0\.0003  *0\.0030$' "$work/output_power.out"; then
      echo "PASS  output_power: 20 cells of 0.0200 mW, leaf share 0.0030 mW"
      echo "1 passed, 0 failed"
      return 0
    fi
    echo "FAIL  output_power: not 20 cells of 0.0200 mW and a leaf share of 0.0030 mW"
  else
    cat "$work/output_power.err"
    sed -n 's/^output_power: /FAIL  /p' "$work/output_power.err"
  fi
  echo "0 passed, 1 failed"
  return 1
}

expect output_power_good pass output_power instances.tsv stage.v
expect output_power_malformed instances output_power instances_malformed.tsv stage.v
expect output_power_short_table inputs output_power instances_short.tsv stage.v
expect output_power_no_flops data_flops output_power instances.tsv no_flops.v
expect output_power_broken_netlist netlist output_power instances.tsv broken.v
expect output_power_no_report inputs output_power instances.tsv stage.v -

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
