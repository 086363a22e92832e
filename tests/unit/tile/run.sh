#!/bin/sh
# Tile unit tests: cases from the generator, then every run in the simulator
# and in Verilator. Exits non-zero on any mismatch or failed run.
# BREAK=1 spoils one expected word of every case, and every run must fail.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/tile
out=$root/build/unit/tile
seed=${SEED:-1}

mkdir -p "$out"
spoil=""
if [ "${BREAK:-0}" = 1 ]; then
  spoil="--spoil"
fi

# case name, generator options
cases="
solve
converge --case converge
zero --case zero
special --case special
nan --case nan
looped --case converge --looped
pair --tiles 2
column --tiles 2 --vertical
shared --tiles 2 --shared-column
twice --program reduce_twice
twice_outside --program reduce_twice --row-head-outside --column-head-outside
twice_row_outside --program reduce_twice --row-head-outside
twice_column_outside --program reduce_twice --column-head-outside
again --program reduce_again
again_outside --program reduce_again --row-head-outside --column-head-outside
again_row_outside --program reduce_again --row-head-outside
again_column_outside --program reduce_again --column-head-outside
"
echo "$cases" | while read -r name options; do
  [ -n "$name" ] || continue
  if ! python3 "$here/gen_case.py" --out "$out/$name" --seed "$seed" $spoil $options > "$out/$name.gen.log" 2>&1; then
    echo "FAIL generation of $name"
    cat "$out/$name.gen.log"
    exit 1
  fi
done || exit 1

list=$out/tile.f
: > "$list"
for source in booth_multiplier leading_zero_counter fma_lane fp_add sram_port halo_fifo halo_sender \
              chain_node chain_adder dot_accumulator load_unit operand_window lane_operands slot_decode \
              sequencer bcg_tile link_stage clock_gate coef_sram vec_sram models/fakeram7_64x256 models/fakeregfile_64x64 \
              models/ICGx2_ASAP7_75t_L; do
  echo "$root/rtl/$source.sv" >> "$list"
done
echo "$here/tb_tile.sv" >> "$list"

# run name, bench parameters, case
runs="
solve         LANES=2,TILES=1                solve
converge      LANES=2,TILES=1                converge
zero          LANES=2,TILES=1                zero
special       LANES=2,TILES=1                special
nan           LANES=2,TILES=1                nan
looped        LANES=2,TILES=1                looped
pair          LANES=2,TILES=2                pair
column        LANES=2,TILES=2,VERTICAL=1     column
shared        LANES=2,TILES=2,SHARED_COLUMN=1 shared
pair_stalls   LANES=2,TILES=2,HALO_DELAY=30  pair
pair_slow     LANES=2,TILES=2,CHAIN_STALL=50 pair
zero_slow     LANES=2,TILES=1,CHAIN_STALL=95 zero
solve_1       LANES=1,TILES=1                solve
converge_1    LANES=1,TILES=1                converge
zero_1        LANES=1,TILES=1                zero
pair_stalls_1 LANES=1,TILES=2,HALO_DELAY=30  pair
twice                  LANES=2,TILES=1 twice
twice_outside          LANES=2,TILES=1 twice_outside
twice_row_outside      LANES=2,TILES=1 twice_row_outside
twice_column_outside   LANES=2,TILES=1 twice_column_outside
again                  LANES=2,TILES=1 again
again_outside          LANES=2,TILES=1 again_outside
again_row_outside      LANES=2,TILES=1 again_row_outside
again_column_outside   LANES=2,TILES=1 again_column_outside
twice_1                LANES=1,TILES=1 twice
twice_outside_1        LANES=1,TILES=1 twice_outside
twice_row_outside_1    LANES=1,TILES=1 twice_row_outside
twice_column_outside_1 LANES=1,TILES=1 twice_column_outside
again_1                LANES=1,TILES=1 again
again_outside_1        LANES=1,TILES=1 again_outside
again_row_outside_1    LANES=1,TILES=1 again_row_outside
again_column_outside_1 LANES=1,TILES=1 again_column_outside
"

failures=0
rm -rf "$out/verilator"
for simulator in simulator verilator; do
  echo "$runs" | {
    failed=0
    while read -r name parameters case; do
      [ -n "$name" ] || continue
      overrides=$(echo "$parameters" | tr ',' '\n' | sed 's/^/-G/' | tr '\n' ' ')
      plusargs="+case=$out/$case $(cat "$out/$case/case.txt")"
      log=$out/$name.$simulator.log
      if [ "$simulator" = simulator ]; then
        "$root/tools/sim_unit.sh" "$list" tb_tile $overrides $plusargs > "$log" 2>&1
        status=$?
      else
        build=$out/verilator/$(echo "$parameters" | tr ',=' '__')
        status=0
        if [ ! -x "$build/Vtb_tile" ]; then
          mkdir -p "$build"
          verilator --binary --timing -j 4 -Wno-fatal --top-module tb_tile -Mdir "$build" $overrides \
            -f "$list" > "$build/build.log" 2>&1 || status=$?
        fi
        if [ "$status" -eq 0 ]; then
          "$build/Vtb_tile" $plusargs > "$log" 2>&1
          status=$?
        else
          cp "$build/build.log" "$log"
        fi
      fi
      if [ "$status" -eq 0 ] && grep -q "^PASS tile:" "$log"; then
        echo "PASS $simulator $name: $(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
      else
        echo "FAIL $simulator $name (see $log)"
        grep -E "ERROR|FAIL|Error" "$log" | head -n 5
        failed=$((failed + 1))
      fi
    done
    exit "$failed"
  } || failures=$((failures + $?))
done

if [ "$failures" -ne 0 ]; then
  echo "$failures tile test runs failed"
  exit 1
fi
echo "all tile unit tests passed"
