#!/bin/sh
# FP32 unit tests: vectors from the model, then every testbench in the
# simulator and in Verilator. Exits non-zero on any mismatch or failed run.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/fp
out=$root/build/unit/fp
seed=${SEED:-1}

mkdir -p "$out"
if ! python3 "$here/gen_vectors.py" --out "$out" --seed "$seed"; then
  echo "FAIL vector generation"
  exit 1
fi

failures=0

for unit in fma_lane fp_add fp_mul fp_div; do
  list=$out/$unit.f
  case $unit in
    fma_lane) sources="booth_multiplier leading_zero_counter fma_lane" ;;
    fp_add)   sources="leading_zero_counter fp_add" ;;
    fp_mul)   sources="booth_multiplier fp_mul" ;;
    fp_div)   sources="fp_div" ;;
  esac
  : > "$list"
  for source in $sources; do
    echo "$root/rtl/$source.sv" >> "$list"
  done
  echo "$here/tb_$unit.sv" >> "$list"

  # simulator
  log=$out/$unit.sim.log
  if "$root/tools/sim_unit.sh" "$list" "tb_$unit" "+vectors=$out/$unit.hex" "+seed=$seed" > "$log" 2>&1 \
     && grep -q "^PASS $unit:" "$log"; then
    echo "PASS simulator $unit: $(grep "^PASS $unit:" "$log" | cut -d: -f2)"
  else
    echo "FAIL simulator $unit (see $log)"
    tail -n 5 "$log"
    failures=$((failures + 1))
  fi

  # Verilator
  build=$out/verilator/$unit
  log=$out/$unit.verilator.log
  rm -rf "$build"
  mkdir -p "$build"
  if verilator --binary --timing -j 4 --top-module "tb_$unit" -Mdir "$build" -f "$list" > "$log" 2>&1 \
     && "$build/Vtb_$unit" "+vectors=$out/$unit.hex" "+seed=$seed" >> "$log" 2>&1 \
     && grep -q "^PASS $unit:" "$log"; then
    echo "PASS verilator $unit: $(grep "^PASS $unit:" "$log" | cut -d: -f2)"
  else
    echo "FAIL verilator $unit (see $log)"
    tail -n 5 "$log"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "$failures unit test runs failed"
  exit 1
fi
echo "all FP32 unit tests passed"
