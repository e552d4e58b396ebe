#!/bin/bash
# Failing cases of the flat checks: test_flat_checks.sh BUILD_DIR [VARIABLE=VALUE ...]
# The variables go to every make call, such as FLAT_SOURCE=dev.

set -u
build=${1:?build folder}
shift
mkdir -p "$build"
make=${MAKE:-make}
failures=0

# value VARIABLE [VARIABLE=VALUE ...]: a make variable as the targets see it
value() {
  local name=$1
  shift
  "$make" --no-print-directory -s -f scripts/flat.mk "flat-print-$name" "$@" 2>/dev/null
}

# run NAME EXPECT PATTERN TARGET [VARIABLE=VALUE ...]
# EXPECT is pass or fail. A failing case also needs PATTERN in its output,
# so that a crash or a missing input does not stand in for the check.
run() {
  local name=$1 expect=$2 pattern=$3 target=$4
  shift 4
  local log=$build/$name.log
  "$make" --no-print-directory -f scripts/flat.mk "$target" FLAT_BUILD="$build/$name" "$@" > "$log" 2>&1
  local status=$?
  if [ "$expect" = pass ] && [ $status -eq 0 ]; then
    echo "ok    $name: passes"
  elif [ "$expect" = fail ] && [ $status -ne 0 ] && grep -Eq -- "$pattern" "$log"; then
    echo "ok    $name: fails with: $(grep -Em1 -- "$pattern" "$log")"
  else
    echo "WRONG $name: exit $status, expected $expect${pattern:+ with /$pattern/} (see $log)"
    failures=$((failures + 1))
  fi
}

# Flat timing
run timing_loose pass "" flat-timing-func-SS FLAT_SETUP_LIMIT=-1e9 FLAT_HOLD_LIMIT=-1e9 "$@"
run timing_setup fail "FAIL .*setup -?[0-9.]+ ps below 1000000.0" flat-timing-func-SS \
  FLAT_SETUP_LIMIT=1e6 FLAT_HOLD_LIMIT=-1e9 "$@"
run timing_hold fail "FAIL .*hold -?[0-9.]+ ps below 1000000.0" flat-timing-func-FF \
  FLAT_SETUP_LIMIT=-1e9 FLAT_HOLD_LIMIT=1e6 "$@"
run timing_no_spef fail "FAIL FLAT_PARTITION_SPEF: no file" flat-timing-func-SS \
  FLAT_PARTITION_SPEF="$build/missing.spef" "$@"

# A clock port held constant leaves the ring registers unclocked, which only
# the constraint check can see.
sdc_dir=$(value FLAT_SDC_DIR "$@")
mkdir -p "$build/sdc"
cp "$sdc_dir"/mdd_cluster.func.sdc "$sdc_dir"/mdd_decoder.func.sdc "$build/sdc/"
echo "set_case_analysis 0 [get_ports clk_ring]" >> "$build/sdc/mdd_cluster.func.sdc"
run timing_constant_clock fail "FAIL constraints: check_setup found gaps" flat-timing-func-SS \
  FLAT_SETUP_LIMIT=-1e9 FLAT_HOLD_LIMIT=-1e9 "$@" FLAT_SDC_DIR="$build/sdc"

# Port paths alone
# An external hold requirement of 200 ps on the record link outputs fails
# their hold, while the register-to-register paths stay as they are.
cp "$sdc_dir"/mdd_cluster.func.sdc "$build/sdc/mdd_cluster.func.sdc"
echo 'set_output_delay {*}[at_mean_arrival clk_core] -min -200 [get_ports {rec0_data[*]}]' >> "$build/sdc/mdd_cluster.func.sdc"
run timing_port_hold fail "FAIL .*port hold -?[0-9.]+ ps below -100.0" flat-timing-func-FF \
  FLAT_SETUP_LIMIT=-1e9 FLAT_HOLD_LIMIT=-100 "$@" FLAT_SDC_DIR="$build/sdc"

# Clock figures
# The partition alone has a tree and passes with wide limits. The cluster
# case only has to name the tightened limit.
run clock_partition_loose pass "" clock-flat-partition-SS CLOCK_INSERTION_LIMIT=1e9 CLOCK_SKEW_LIMIT=1e9 "$@"
run clock_partition_insertion fail "FAIL clk_core insertion [0-9.]+ ps over 100 ps" clock-flat-partition-SS \
  CLOCK_INSERTION_LIMIT=100 CLOCK_SKEW_LIMIT=1e9 "$@"
run clock_partition_skew fail "FAIL clk_core skew [0-9.]+ ps over 1 ps" clock-flat-partition-SS \
  CLOCK_INSERTION_LIMIT=1e9 CLOCK_SKEW_LIMIT=1 "$@"
run clock_cluster_insertion fail "FAIL clk_core insertion [0-9.]+ ps over 1 ps" clock-flat-cluster-SS \
  CLOCK_INSERTION_LIMIT=1 "$@"
run clock_cluster_top_share fail "FAIL clk_core top part [0-9.]+ ps over the 100 ps share" clock-flat-cluster-SS \
  CLOCK_TOP_SHARE=100 "$@"
run clock_cluster_inner_share fail "FAIL clk_core inner part of u_feed[0-7] [0-9.]+ ps over the 100 ps share" \
  clock-flat-cluster-SS CLOCK_INNER_SHARE=100 "$@"
run clock_no_netlist fail "FAIL FLAT_PARTITION_NETLIST: no file" clock-flat-partition-SS \
  FLAT_PARTITION_NETLIST="$build/missing.v" "$@"

# Reset spread
# No hold-off at all leaves no edge of spread covered, so even the edge of late
# resolution fails.
run reset_spread_edges fail "reset spread SS: FAIL .*[0-9]+ core edges, 0 covered" reset-spread-SS \
  RESET_SPREAD_EDGES=0 "$@"

# Utilization
run utilization pass "" utilization "$@"
run utilization_range fail "utilization mdd_decoder: FAIL .* allowed 10% to 20%" utilization \
  UTILIZATION_RANGE="0.10 0.20" "$@"
# The doctored DEF is cut off halfway through its components, as an
# interrupted copy would be.
partition_def=$(value FLAT_PARTITION_DEF "$@")
if [ -f "$partition_def" ]; then
  first=$(grep -n -m1 '^COMPONENTS ' "$partition_def" | cut -d: -f1)
  last=$(grep -n -m1 '^END COMPONENTS' "$partition_def" | cut -d: -f1)
  head -n $(((first + last) / 2)) "$partition_def" > "$build/cut.def"
  run utilization_cut_def fail "utilization mdd_decoder: FAIL .*declares [0-9]+ components and holds" utilization \
    FLAT_PARTITION_DEF="$build/cut.def" "$@"
else
  echo "WRONG utilization_cut_def: no partition DEF at '$partition_def'"
  failures=$((failures + 1))
fi
run utilization_no_def fail "utilization mdd_decoder: FAIL .*missing" utilization \
  FLAT_PARTITION_DEF="$build/missing.def" "$@"

# Flat IR drop
# A tight limit must fail, and so must a power table that names a cell the
# layout does not hold.
run ir_tight fail "flat IR VDD: FAIL [0-9.]+% .* against 0.01%" flat-ir-VDD FLAT_IR_LIMIT=0.01 "$@"
top_power=$(value FLAT_TOP_POWER "$@")
if [ -f "$top_power" ]; then
  cp "$top_power" "$build/power.tsv"
  printf 'no_such_cell\tBUFx2_ASAP7_75t_L\t0.001\t0.0\t0.0\t0.001\n' >> "$build/power.tsv"
  run ir_unknown_cell fail "FAIL flat IR VDD: 1 instances with power are not in the layout" flat-ir-VDD \
    FLAT_TOP_POWER="$build/power.tsv" "$@"
else
  echo "WRONG ir_unknown_cell: no power table at '$top_power'"
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  echo "test-flat-checks: FAIL, $failures cases went the wrong way"
  exit 1
fi
echo "test-flat-checks: PASS, every check failed where it had to"
