#!/usr/bin/env bash
# Build and run the three-tap top-level and partition testbenches
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${TAPS3_BUILD:-build/bench_taps3}
export R30_RTL=${R30_RTL:-build/release_3_0/rtl_tree/rtl}
period=7.519
seeds=${TAPS3_SEEDS:-10}
runs=(
  "+test=workload"
  "+test=early_ends +seed=1"
  "+test=reset_window +seed=1"
  "+test=header_checks +seed=1"
  "+test=operations +seed=1"
  "+test=resets +seed=1"
  "+test=resets +seed=2"
  "+test=bus +seed=1"
  "+test=bus +seed=2"
  "+test=legacy"
)

# Add a replay for each release 3.0 vector case
for stim in tests/cases/taps3/*.stim.hex; do
  [ -e "$stim" ] || continue
  runs+=("+test=replay +case=$(basename "$stim" .stim.hex) +xcheck")
done
if [ ${#runs[@]} -eq 10 ]; then
  echo "no release 3.0 vector cases in tests/cases/taps3: no replay run"
fi
path_runs=(
  "+test=partition +seed=1"
  "+test=partition +seed=2"
  "+test=partition +seed=3"
)
total=$(( (${#runs[@]} + ${#path_runs[@]}) * (seeds + 1) ))

# Refuse to start without the release 3.0 RTL
if [ ! -f "$R30_RTL/dpd_top.sv" ]; then
  echo "no release 3.0 RTL in $R30_RTL (make r30-rtl-tree)"
  echo "0 passed, $total failed"
  exit 1
fi

# Write the clock gate cell model that the file list names
if ! bash tests/run_bench.sh --models-only; then
  echo "cannot write the clock gate model"
  echo "0 passed, $total failed"
  exit 1
fi
mkdir -p "$build/logs"

# Build the bench, then again with a random start state
echo "building the testbench with the RTL in $R30_RTL"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top dpd_top_tb \
    -f tb_taps3/files.f -Mdir "$build/obj" > "$build/logs/build.log" 2>&1; then
  tail -20 "$build/logs/build.log"
  echo "build failed"
  echo "0 passed, $total failed"
  exit 1
fi

# Every register and memory starts from a seeded random value, as in the gate-level
# runs of sign-off, so that state which no reset reaches shows up
echo "building the testbench with a random start state"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top dpd_top_tb \
    --x-initial unique --x-assign unique -f tb_taps3/files.f -Mdir "$build/obj_random" \
    > "$build/logs/build_random.log" 2>&1; then
  tail -20 "$build/logs/build_random.log"
  echo "build failed"
  echo "0 passed, $total failed"
  exit 1
fi

# Build the partition bench, from zero and from a random start state
echo "building the partition testbench"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top dpd_path_tb \
    -f tb_taps3/files.f tb_taps3/dpd_path_tb.sv -Mdir "$build/obj_path" > "$build/logs/build_path.log" 2>&1; then
  tail -20 "$build/logs/build_path.log"
  echo "build failed"
  echo "0 passed, $total failed"
  exit 1
fi
echo "building the partition testbench with a random start state"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top dpd_path_tb \
    --x-initial unique --x-assign unique -f tb_taps3/files.f tb_taps3/dpd_path_tb.sv \
    -Mdir "$build/obj_path_random" > "$build/logs/build_path_random.log" 2>&1; then
  tail -20 "$build/logs/build_path_random.log"
  echo "build failed"
  echo "0 passed, $total failed"
  exit 1
fi

# List the partition runs and the runs from a random start
entries=("${runs[@]}")
for plusargs in "${path_runs[@]}"; do
  entries+=("path $plusargs")
done
for seed in $(seq 1 "$seeds"); do
  for plusargs in "${runs[@]}"; do
    entries+=("random$seed $plusargs +verilator+rand+reset+2 +verilator+seed+$seed")
  done
  for plusargs in "${path_runs[@]}"; do
    entries+=("path_random$seed $plusargs +verilator+rand+reset+2 +verilator+seed+$seed")
  done
done

# Run each entry and judge its last line
passed=0
failed=0
for plusargs in "${entries[@]}"; do
  binary="$build/obj/Vdpd_top_tb"
  prefix=""
  case "${plusargs%% *}" in
    path)
      binary="$build/obj_path/Vdpd_path_tb"
      prefix="path:"
      plusargs=${plusargs#* }
      ;;
    path_random*)
      binary="$build/obj_path_random/Vdpd_path_tb"
      prefix="${plusargs%% *}:"
      plusargs=${plusargs#* }
      ;;
    random*)
      binary="$build/obj_random/Vdpd_top_tb"
      prefix="${plusargs%% *}:"
      plusargs=${plusargs#* }
      ;;
  esac
  name=$(echo "$plusargs" | sed 's/ +verilator.*//; s/^+//; s/ +/,/g')
  name="$prefix$name"
  log="$build/logs/${name//[=,:]/_}.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$binary" $plusargs +period_ns=$period > "$log" 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  last=$(grep -v '^- \|^\s*$' "$log" | tail -1)
  grep '^FIGURE' "$log" | sed 's/^/  /'
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf "%-40s PASS  %6d ms\n" "$name" "$milliseconds"
  else
    failed=$((failed + 1))
    printf "%-40s FAIL  %6d ms  (%s)\n" "$name" "$milliseconds" "$log"
    grep 'BENCH FAIL\|%Error' "$log" | head -5 | sed 's/^/  /'
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
