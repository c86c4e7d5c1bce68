#!/usr/bin/env bash
# Landing checks, each a step; the last line counts them
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
NUM_CORES=${NUM_CORES:-8}
PYTHON=${PYTHON:-/usr/bin/python3}
export BUILD NUM_CORES PYTHON
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAIL"
  fi
}

# a check that must fail on its bad input
refuses() {
  if "$@" > /dev/null 2>&1; then
    echo "accepted a bad input: $*"
    return 1
  fi
  return 0
}

mkdir -p "$BUILD/ci"

# the 150 MHz grade's sign-off files against their sources, and a stale copy that must fail
step grade-config make check-grade-config PYTHON="$PYTHON"
step grade-config-refuses make check-grade-config-refuses BUILD="$BUILD" PYTHON="$PYTHON"

# reference model and testbench
step model make model PYTHON="$PYTHON"
step bench-tile signoff run signoff/dedisp_tile.toml --only lock,design,bench,coverage,mutants --out "$BUILD/ci/bench_tile"
step bench-part signoff run signoff/dedisp_part.toml --only lock,design,bench,coverage,mutants --out "$BUILD/ci/bench_part"
step bench-tile-150mhz signoff run signoff/dedisp_tile_150mhz.toml --only lock,design,bench --out "$BUILD/ci/bench_tile_150mhz"
step bench-part-150mhz signoff run signoff/dedisp_part_150mhz.toml --only lock,design,bench --out "$BUILD/ci/bench_part_150mhz"

# FRAMES_TRUNCATED through its saturation, and the patched copy that must fail it
step framer-saturation make check-framer-saturation BUILD="$BUILD"
step framer-saturation-refuses make check-framer-saturation-refuses BUILD="$BUILD"

# both levels at full size through detailed routing
step synth make synth BUILD="$BUILD"
step layout-part make part-final part-abstract BUILD="$BUILD" NUM_CORES="$NUM_CORES"
step layout-tile make tile-final BUILD="$BUILD" NUM_CORES="$NUM_CORES"
step layout-check make layout-check BUILD="$BUILD" NUM_CORES="$NUM_CORES"
step layout-check-refuses refuses "$PYTHON" scripts/pending_gate.py dedisp_tile tests/cases/layout_check_failing.txt

# signal wires off the outline band, and the jog case that must fail it
step outline-band make check-outline-band BUILD="$BUILD" PYTHON="$PYTHON"
step outline-band-refuses make check-outline-band-refuses BUILD="$BUILD" PYTHON="$PYTHON"

# flat timing across both levels, and its failing case
step flat-timing make check-flat BUILD="$BUILD" NUM_CORES="$NUM_CORES"
step flat-timing-refuses make check-flat-failing BUILD="$BUILD" NUM_CORES="$NUM_CORES"

# constraints and taps of each placed level
step early-part signoff run signoff/dedisp_part.toml --early "$BUILD/part/3_place.def" --out "$BUILD/ci/early_part"
step early-tile signoff run signoff/dedisp_tile.toml --early "$BUILD/tile/3_place.def" --out "$BUILD/ci/early_tile"

# floorplan and scan targets
step floorplan-part "$PYTHON" scripts/check_floorplan.py part "$BUILD/part"
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
step floorplan-refuses refuses "$PYTHON" scripts/check_floorplan.py --def tests/cases/floorplan_flipped_sram.def \
  --lef "$kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef" "$kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef" \
  --utilization 62 --scan-chains 1 --west 'smp_*' clk 'scan_*' --east 'psum_*'
step floorplan-tile "$PYTHON" scripts/check_floorplan.py tile "$BUILD/tile"
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef
tile_case=(--def tests/cases/floorplan_tile_faults.def --partition-def tests/cases/floorplan_tile_partition.def
  --lef "$platform/sg13g2_tech.lef" "$platform/sg13g2_stdcell.lef" "$platform/RM_IHPSG13_1P_256x48_c2_bm_bist.lef"
  tests/cases/floorplan_tile_partition.lef)
step floorplan-tile-refuses refuses "$PYTHON" scripts/check_floorplan.py tile "${tile_case[@]}"
# the refusal must name each planted fault, so a case refused for another reason fails here
step floorplan-tile-faults diff -u <(grep -v '^#' tests/cases/floorplan_tile_faults.txt) \
  <("$PYTHON" scripts/check_floorplan.py tile "${tile_case[@]}")
tables_case=(--def tests/cases/floorplan_tile_tables.def --partition-def tests/cases/floorplan_tile_tables_partition.def
  --lef "$platform/sg13g2_tech.lef" "$platform/sg13g2_stdcell.lef" "$platform/RM_IHPSG13_1P_256x48_c2_bm_bist.lef"
  tests/cases/floorplan_tile_partition.lef)
step floorplan-tile-tables-refuses refuses "$PYTHON" scripts/check_floorplan.py tile "${tables_case[@]}"
step floorplan-tile-tables diff -u <(grep -v '^#' tests/cases/floorplan_tile_tables.txt) \
  <("$PYTHON" scripts/check_floorplan.py tile "${tables_case[@]}")

# power sources of the top's sign-off file against the bumps on the built grid
step power-sources make check-power-sources BUILD="$BUILD" NUM_CORES="$NUM_CORES"
step power-sources-refuses refuses "$PYTHON" scripts/power_sources.py signoff/dedisp_tile.toml tests/cases/power_sources_moved

# the strict antenna deck refuses a gate under a plate
step antenna-strict-refuses make antenna-strict-refuses BUILD="$BUILD"

# last netlist of the flow against the RTL
step equivalence make equiv BUILD="$BUILD"

# scan shift through every chain of both levels
step scan make check-scan BUILD="$BUILD" PYTHON="$PYTHON"

# control outputs and the credit check's registers after reset, and the netlist case that must fail
step reset make check-reset BUILD="$BUILD" PYTHON="$PYTHON"
step reset-refuses make check-reset-refuses BUILD="$BUILD" PYTHON="$PYTHON"

# the bench's credit check on the RTL without it, at both grades' periods
step credit-refuses make check-credit-refuses BUILD="$BUILD"

# the credit check at five core periods against the 20 ns fabric clock
step credit-periods make credit-periods BUILD="$BUILD"

# the bench's mean-period check on its old clock generator
step clock-refuses make check-clock-refuses BUILD="$BUILD"

# the crossing count on a layout without crossing wires
step crossing-refuses make check-crossing-refuses BUILD="$BUILD" PYTHON="$PYTHON"

# spare cells within reach at both levels, and the placement with a bare corner that must fail
step spare-distance make check-spares BUILD="$BUILD" PYTHON="$PYTHON"
step spare-distance-refuses make check-spare-distance-refuses BUILD="$BUILD" PYTHON="$PYTHON"

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
