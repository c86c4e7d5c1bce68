#!/usr/bin/env bash
# Landing checks, each a step in one of four lanes; the last line counts them
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
# make exports its own NUM_CORES, so the lane shares have names of their own
NUM_CORES=${CI_LAYOUT_CORES:-3}
SQUARE_CORES=${SQUARE_CORES:-5}
PYTHON=${PYTHON:-/usr/bin/python3}
export BUILD NUM_CORES PYTHON

# Thread budget. The layout lane has NUM_CORES and the square lane SQUARE_CORES, and the bench and checks
# lanes share the rest. Each layout lane lays out a partition and its top; the derivative's partition
# tries more clock taps in its ECO stage, so the square lane takes the larger share. The bench
# lane takes about two thirds of the rest, because a sign-off run holds four of its cores for each bench
# build, and five cores let two of these builds overlap.
CI_THREADS=${CI_THREADS:-15}
side_threads=$((CI_THREADS - NUM_CORES - SQUARE_CORES))
if [ "$side_threads" -lt 2 ]; then
  echo "CI_THREADS=$CI_THREADS leaves $side_threads threads beside NUM_CORES=$NUM_CORES and SQUARE_CORES=$SQUARE_CORES, and the bench and checks lanes need two"
  exit 2
fi
check_threads=$((side_threads / 3 > 0 ? side_threads / 3 : 1))
bench_cores=$((side_threads - check_threads))

logs=$BUILD/ci/logs
results=$BUILD/ci/steps.txt
rm -rf "$logs"
mkdir -p "$logs"
: > "$results"

# step NAME COMMAND... records "NAME LANE START SECONDS VERDICT" in $results. The layout lane prints its
# steps' output as they run, and the other lanes keep theirs in $logs and print its tail on a failure.
# CI_STUB, when set, is run in place of every step with the step's name and command, for a dry run of the lanes.
step() {
  local name=$1 start=$SECONDS status verdict report
  shift
  [ -n "${CI_STUB:-}" ] && set -- "$CI_STUB" "$name" "$@"
  echo "$name $start" > "$logs/$lane.running"
  if [ "$lane" = layout ]; then
    echo "=== $name: $*"
    "$@"
    status=$?
  else
    echo "=== $name: $*" > "$logs/$name.log"
    "$@" >> "$logs/$name.log" 2>&1
    status=$?
  fi
  verdict=pass
  [ "$status" -eq 0 ] || verdict=FAIL
  report="--- $name: $verdict, $((SECONDS - start)) s"
  if [ "$verdict" = FAIL ] && [ "$lane" != layout ]; then
    report+=$'\n'"    last lines of $logs/$name.log:"$'\n'$(tail -n 20 "$logs/$name.log" | sed 's/^/    /')
  fi
  # one write, so that the lanes' reports never cut into each other
  printf '%s\n' "$report"
  echo "$name $lane $start $((SECONDS - start)) $verdict" >> "$results"
  rm -f "$logs/$lane.running"
  return 0
}

# a check that must fail on its bad input
refuses() {
  if "$@" > /dev/null 2>&1; then
    echo "accepted a bad input: $*"
    return 1
  fi
  return 0
}

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef
tile_case=(--def tests/cases/floorplan_tile_faults.def --partition-def tests/cases/floorplan_tile_partition.def
  --lef "$platform/sg13g2_tech.lef" "$platform/sg13g2_stdcell.lef" "$platform/RM_IHPSG13_1P_256x48_c2_bm_bist.lef"
  tests/cases/floorplan_tile_partition.lef)
tables_case=(--def tests/cases/floorplan_tile_tables.def --partition-def tests/cases/floorplan_tile_tables_partition.def
  --lef "$platform/sg13g2_tech.lef" "$platform/sg13g2_stdcell.lef" "$platform/RM_IHPSG13_1P_256x48_c2_bm_bist.lef"
  tests/cases/floorplan_tile_partition.lef)

# The drop-in: both levels of its one layout, which is drawn to the 150 MHz constraints and signed off at
# both grades, and every step that reads them. Each make call here walks the flow's
# stamps, so these steps stay in one lane.
layout_lane() {
  lane=layout

  # both levels at full size through detailed routing, and the partition's landing check
  step layout-part make part-final part-abstract BUILD="$BUILD" NUM_CORES="$NUM_CORES"
  step layout-tile make tile-final BUILD="$BUILD" NUM_CORES="$NUM_CORES"
  step layout-check-part make "$BUILD/part/layout_check.txt" BUILD="$BUILD" NUM_CORES="$NUM_CORES"
  step pending-gate-part "$PYTHON" scripts/pending_gate.py dedisp_part "$BUILD/part/layout_check.txt"

  # flat timing of the partition
  step flat-timing-part make check-flat-part BUILD="$BUILD" CHECK_THREADS="$NUM_CORES"

  # constraints and taps of the placed partition
  step early-part signoff run signoff/dedisp_part.toml -j "$NUM_CORES" --early "$BUILD/part/3_place.def" \
    --out "$BUILD/ci/early_part"

  # floorplan and scan targets
  step floorplan-part "$PYTHON" scripts/check_floorplan.py part "$BUILD/part"

  # last netlist of the flow against the RTL
  step equivalence-part make equiv-part BUILD="$BUILD" EQ_THREADS="$NUM_CORES"

  # scan shift through every chain of the partition
  step scan-part make check-scan-part BUILD="$BUILD" PYTHON="$PYTHON" CHECK_THREADS="$NUM_CORES"

  # control outputs and the credit check's registers after reset, in both levels' RTL and the partition's netlist
  step reset make check-reset-rtl-part check-reset-rtl-tile check-reset-netlist-part BUILD="$BUILD" \
    PYTHON="$PYTHON" CHECK_THREADS="$NUM_CORES"

  # the size and layout targets on a tile with wide channels, and the scan shift with one enable tied low
  step targets-refuses make check-targets-refuses BUILD="$BUILD" PYTHON="$PYTHON"
  step scan-refuses make check-scan-refuses BUILD="$BUILD" PYTHON="$PYTHON" CHECK_THREADS="$NUM_CORES"

  # the partition's scan patterns: the ATPG, every pattern on the final netlist, planted faults and a flipped bit
  step atpg-part make "$BUILD/atpg/part/dedisp_part.stil" BUILD="$BUILD" PYTHON="$PYTHON" ATPG_THREADS="$NUM_CORES"
  step patterns-part make check-patterns-part check-planted-part BUILD="$BUILD" PYTHON="$PYTHON" \
    CHECK_THREADS="$NUM_CORES"
  step patterns-refuses make check-patterns-refuses BUILD="$BUILD" PYTHON="$PYTHON" CHECK_THREADS="$NUM_CORES"

  # the top's landing check and signal wires off the outline band
  step layout-check-tile make "$BUILD/tile/layout_check.txt" BUILD="$BUILD" NUM_CORES="$NUM_CORES"
  step pending-gate-tile "$PYTHON" scripts/pending_gate.py dedisp_tile "$BUILD/tile/layout_check.txt"
  step outline-band make check-outline-band BUILD="$BUILD" PYTHON="$PYTHON"

  # flat timing across both levels, and its failing case
  step flat-timing-tile make check-flat-tile BUILD="$BUILD" NUM_CORES="$NUM_CORES" CHECK_THREADS="$NUM_CORES"
  step flat-timing-refuses make check-flat-failing BUILD="$BUILD" NUM_CORES="$NUM_CORES" CHECK_THREADS="$NUM_CORES"

  # constraints and taps of the placed top, and its floorplan
  step early-tile signoff run signoff/dedisp_tile.toml -j "$NUM_CORES" --early "$BUILD/tile/3_place.def" \
    --out "$BUILD/ci/early_tile"
  step floorplan-tile "$PYTHON" scripts/check_floorplan.py tile "$BUILD/tile"

  # power sources of the top's sign-off file against the bumps on the built grid
  step power-sources make check-power-sources BUILD="$BUILD" NUM_CORES="$NUM_CORES"

  # the top's last netlist against the RTL, its scan shift and its netlist after reset, with the failing case
  step equivalence-tile make equiv-tile BUILD="$BUILD" EQ_THREADS="$NUM_CORES"
  step scan-tile make check-scan-tile BUILD="$BUILD" PYTHON="$PYTHON" CHECK_THREADS="$NUM_CORES"
  step reset-tile make check-reset-netlist-tile BUILD="$BUILD" PYTHON="$PYTHON" CHECK_THREADS="$NUM_CORES"
  step reset-refuses make check-reset-refuses BUILD="$BUILD" PYTHON="$PYTHON" CHECK_THREADS="$NUM_CORES"

  # spare cells within reach at both levels
  step spare-distance make check-spares BUILD="$BUILD" PYTHON="$PYTHON"
}

# Square-slot derivative over $BUILD/square, which has stamps of its own. Its make calls take -o on the
# synthesis netlists, so that only the layout lane walks the synthesis stamps.
square_lane() {
  lane=square
  local netlists=(-o "$BUILD/part/synth.v" -o "$BUILD/tile/synth.v")

  # both levels through detailed routing
  step layout-part-square make "${netlists[@]}" square-part-final square-part-abstract BUILD="$BUILD" \
    NUM_CORES="$SQUARE_CORES"
  step layout-tile-square make "${netlists[@]}" square-tile-final BUILD="$BUILD" NUM_CORES="$SQUARE_CORES"

  # constraints and taps of the placed top
  step early-tile-square signoff run signoff/dedisp_tile_square.toml -j "$SQUARE_CORES" \
    --early "$BUILD/square/tile/3_place.def" --out "$BUILD/ci/early_tile_square"

  # floorplans, targets, spares, outline band, crossing and scan shift on the derivative's layouts
  step square-checks make check-square BUILD="$BUILD" PYTHON="$PYTHON" CHECK_THREADS="$SQUARE_CORES"

  # failing cases of the derivative's checks
  for check in floorplans targets spares outline-band crossing; do
    step "$check-square-refuses" make "check-$check-square-refuses" BUILD="$BUILD" PYTHON="$PYTHON"
  done

  # power sources of the derivative's sign-off file against the bumps on its grid
  step power-sources-square make "${netlists[@]}" check-power-sources-square BUILD="$BUILD" PYTHON="$PYTHON" \
    NUM_CORES="$SQUARE_CORES"
}

# the 127.5 MHz grade's bench with coverage and mutants
bench_lane() {
  lane=bench
  step bench-tile signoff run signoff/dedisp_tile.toml -j "$bench_cores" --only lock,design,bench,coverage,mutants \
    --out "$BUILD/ci/bench_tile"
  step bench-part signoff run signoff/dedisp_part.toml -j "$bench_cores" --only lock,design,bench,coverage,mutants \
    --out "$BUILD/ci/bench_part"
}

# Checks that read no layout, then the 150 MHz grade's bench
checks_lane() {
  lane=checks

  # the 150 MHz grade's sign-off files against their sources, and a stale copy that must fail
  step grade-config make check-grade-config PYTHON="$PYTHON"
  step grade-config-refuses make check-grade-config-refuses BUILD="$BUILD" PYTHON="$PYTHON"

  # reference model
  step model make model PYTHON="$PYTHON"

  # the ATPG's classes on small cases against exhaustive simulation, and a planted wrong class
  step atpg-cases make check-atpg-cases BUILD="$BUILD" PYTHON="$PYTHON"
  step atpg-cases-refuses make check-atpg-cases-refuses BUILD="$BUILD" PYTHON="$PYTHON"

  # FRAMES_TRUNCATED through its saturation, and the patched copy that must fail it. These two come
  # first in the lane because they share the simulator's cache folder with the scan and reset steps.
  step framer-saturation make check-framer-saturation BUILD="$BUILD" CHECK_THREADS="$check_threads"
  step framer-saturation-refuses make check-framer-saturation-refuses BUILD="$BUILD" CHECK_THREADS="$check_threads"

  # failing cases of the layout checks
  step layout-check-refuses refuses "$PYTHON" scripts/pending_gate.py dedisp_tile tests/cases/layout_check_failing.txt
  step outline-band-refuses make check-outline-band-refuses BUILD="$BUILD" PYTHON="$PYTHON"
  step floorplan-refuses refuses "$PYTHON" scripts/check_floorplan.py --def tests/cases/floorplan_flipped_sram.def \
    --lef "$kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef" "$kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef" \
    --utilization 62 --scan-chains 1 --west 'smp_*' clk 'scan_*' --east 'psum_*'
  step floorplan-tile-refuses refuses "$PYTHON" scripts/check_floorplan.py tile "${tile_case[@]}"
  # the refusal must name each planted fault, so a case refused for another reason fails here
  step floorplan-tile-faults diff -u <(grep -v '^#' tests/cases/floorplan_tile_faults.txt) \
    <("$PYTHON" scripts/check_floorplan.py tile "${tile_case[@]}")
  step floorplan-tile-tables-refuses refuses "$PYTHON" scripts/check_floorplan.py tile "${tables_case[@]}"
  step floorplan-tile-tables diff -u <(grep -v '^#' tests/cases/floorplan_tile_tables.txt) \
    <("$PYTHON" scripts/check_floorplan.py tile "${tables_case[@]}")
  step power-sources-refuses refuses "$PYTHON" scripts/power_sources.py signoff/dedisp_tile.toml \
    tests/cases/power_sources_moved

  # the strict antenna deck refuses a gate under a plate
  step antenna-strict-refuses make antenna-strict-refuses BUILD="$BUILD"

  # the crossing count on a layout without crossing wires
  step crossing-refuses make check-crossing-refuses BUILD="$BUILD" PYTHON="$PYTHON"

  # the placement with a bare corner that must fail the spare distance
  step spare-distance-refuses make check-spare-distance-refuses BUILD="$BUILD" PYTHON="$PYTHON"

  # a shape off the drawing grid
  step grid-refuses make check-grid-refuses BUILD="$BUILD" PYTHON="$PYTHON"

  # the bench's credit check on the RTL without it, at both grades' periods
  step credit-refuses make check-credit-refuses BUILD="$BUILD" CHECK_THREADS="$check_threads"

  # the join bench in both simulators, and the RTL with either repair undone, which must fail it
  step join-bench make sim-join BUILD="$BUILD" SIM_THREADS="$check_threads"
  step join-refuses make check-join-refuses BUILD="$BUILD" SIM_THREADS="$check_threads"

  # the fabric-reset race bench in both simulators on the RTL with a laid-out port's delays, and that
  # copy with the reset repair undone, which must fail it
  step race-bench make sim-race BUILD="$BUILD" SIM_THREADS="$check_threads"
  step race-refuses make check-race-refuses BUILD="$BUILD" SIM_THREADS="$check_threads"

  # the credit check at five core periods against the 20 ns fabric clock
  step credit-periods make credit-periods BUILD="$BUILD" SIM_THREADS="$check_threads"

  # the bench's mean-period check on its old clock generator
  step clock-refuses make check-clock-refuses BUILD="$BUILD" CHECK_THREADS="$check_threads"

  # the 150 MHz grade's bench
  step bench-tile-150mhz signoff run signoff/dedisp_tile_150mhz.toml -j "$check_threads" --only lock,design,bench \
    --out "$BUILD/ci/bench_tile_150mhz"
  step bench-part-150mhz signoff run signoff/dedisp_part_150mhz.toml -j "$check_threads" --only lock,design,bench \
    --out "$BUILD/ci/bench_part_150mhz"
}

echo "threads: layout $NUM_CORES, square $SQUARE_CORES, bench $bench_cores, checks $check_threads; logs of the" \
  "square, bench and checks lanes in $logs"

# Synthesis of both levels before the lanes, since the layout and square lanes both read its netlists.
# Without them neither lane starts, because each would run synthesis again at the same time as the other.
lane=layout
step synth make synth BUILD="$BUILD"
lanes=(layout square bench checks)
if grep -q '^synth .* FAIL$' "$results"; then
  echo "--- synthesis failed, so the layout and square lanes do not run"
  lanes=(bench checks)
fi

# Each lane runs in a process group of its own, so that an interrupt stops it with all its tools.
declare -A lane_of
set -m
for name in "${lanes[@]}"; do
  "${name}_lane" < /dev/null &
  lane_of[$!]=$name
done
set +m
pids=("${!lane_of[@]}")
trap 'kill -TERM -- "${pids[@]/#/-}" 2> /dev/null; exit 130' INT
trap 'kill -TERM -- "${pids[@]/#/-}" 2> /dev/null; exit 143' TERM

# A lane that stops early fails the step it was running, and its later steps never run.
while [ "${#lane_of[@]}" -gt 0 ]; do
  wait -n -p finished "${!lane_of[@]}"
  status=$?
  lane=${lane_of[$finished]}
  unset "lane_of[$finished]"
  [ "$status" -eq 0 ] && continue
  name=$lane-lane
  start=$SECONDS
  [ -f "$logs/$lane.running" ] && read -r name start < "$logs/$lane.running"
  echo "--- $name: FAIL, $((SECONDS - start)) s; the $lane lane stopped here, status $status, and ran none of its later steps"
  echo "$name $lane $start $((SECONDS - start)) FAIL" >> "$results"
done
wall=$SECONDS

# step times, longest first
echo
printf '%-30s %-7s %6s %8s  %s\n' step lane start seconds verdict
sort -k4,4nr -k1,1 "$results" | while read -r name lane start seconds verdict; do
  printf '%-30s %-7s %3d:%02d %8d  %s\n' "$name" "$lane" $((start / 60)) $((start % 60)) "$seconds" "$verdict"
done
printf 'wall time %d:%02d (%d s), %d steps in %d lanes\n' $((wall / 60)) $((wall % 60)) "$wall" \
  "$(wc -l < "$results")" "${#lanes[@]}"
echo

# Layouts made here: both levels of the drop-in, whose one layout serves both grades, and of the derivative
made=()
for entry in "dedisp_part layout-part" "dedisp_tile layout-tile" "dedisp_part_square layout-part-square" \
  "dedisp_tile_square layout-tile-square"; do
  read -r design name <<< "$entry"
  verdict=$(awk -v name="$name" '$1 == name { print $5 }' "$results")
  made+=("$design (${verdict:-not run})")
done
printf -v made_list '%s, ' "${made[@]}"
echo "layouts made in CI: ${made_list%, }"
echo "left to make signoff: no layout; the drop-in's layout serves both of its grades, and make signoff runs" \
  "sign-off on all six configurations and the tile-level ATPG and pattern simulation of both products"
echo

passed=$(grep -c ' pass$' "$results")
failed=$(grep -c ' FAIL$' "$results")
grep ' FAIL$' "$results" | while read -r name _; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
