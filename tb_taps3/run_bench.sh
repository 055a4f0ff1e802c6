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

# With --four-state, run each of these once at every traffic seed of four_state_seeds instead
four_state=0
four_state_seeds="1 2 3"
if [ "${1:-}" = "--four-state" ]; then
  four_state=1
  declare -A listed
  four_state_runs=()
  for plusargs in "${runs[@]}" "${path_runs[@]}"; do
    plusargs=$(echo "$plusargs" | sed 's/ *+seed=[0-9]*//')
    [ -n "${listed[$plusargs]:-}" ] && continue
    listed[$plusargs]=1
    four_state_runs+=("$plusargs")
  done
  total=$(( ${#four_state_runs[@]} * $(echo $four_state_seeds | wc -w) ))
fi

# Refuse to start without the release 3.0 RTL
if [ ! -f "$R30_RTL/dpd_top.sv" ]; then
  echo "no release 3.0 RTL in $R30_RTL (make r30-rtl-tree)"
  echo "0 passed, $total failed"
  exit 1
fi

# Write the clock gate cell model into the build folder, and file lists that name it there
mkdir -p "$build/logs"
if ! BENCH_BUILD="$build" bash tests/run_bench.sh --models-only; then
  echo "cannot write the clock gate model"
  echo "0 passed, $total failed"
  exit 1
fi
sed "s#^build/bench/models/#$build/models/#" tb_taps3/files.f > "$build/files.f"
{ cat "$build/files.f"; echo tb_taps3/dpd_path_tb.sv; } > "$build/files_path.f"
if ! grep -qxF "$build/models/sg13g2_slgcp_1.v" "$build/files.f"; then
  echo "tb_taps3/files.f does not name build/bench/models/sg13g2_slgcp_1.v"
  echo "0 passed, $total failed"
  exit 1
fi

# Pass when the run exits 0, prints no failure and ends with BENCH PASS
judge() {
  local status=$1
  local log=$2
  local last
  last=$(grep -v '^- \|^\s*$' "$log" | tail -1)
  [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"
}

# Run one entry in the four-state simulator and print its result
# The simulator command comes from the caller, with {files}, {top}, {seed} and {plusargs} in it.
run_four_state() {
  local plusargs=$1
  local seed=$2
  local top=dpd_top_tb
  local files="$build/files.f"
  local name
  local log
  local command
  local start
  local status
  local milliseconds
  local report
  if [ "${plusargs%% *}" = "+test=partition" ]; then
    top=dpd_path_tb
    files="$build/files_path.f"
  fi
  name=$(echo "four_state:$plusargs +seed=$seed" | sed 's/^+//; s/ +/,/g; s/:+/:/')
  log="$build/logs/${name//[=,:]/_}.log"
  command=${simulate//'{files}'/$files}
  command=${command//'{top}'/$top}
  command=${command//'{seed}'/$seed}
  command=${command//'{plusargs}'/$plusargs +seed=$seed +period_ns=$period}
  start=$(date +%s%N)
  timeout "$run_limit" bash -c "$command" > "$log" 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  if judge $status "$log"; then
    printf "%-48s PASS  %6d ms\n" "$name" "$milliseconds"
    echo PASS > "$log.result"
    return
  fi

  # Print the failure in one piece, since other runs print beside it
  [ $status -eq 124 ] && echo "stopped after $run_limit s" >> "$log"
  report=$(printf "%-48s FAIL  %6d ms  (%s)\n" "$name" "$milliseconds" "$log"
    { grep 'BENCH FAIL\|%Error' "$log" | head -5; echo "exit status $status, last line: $(tail -1 "$log")"; } |
      sed 's/^/  /')
  echo "$report"
  echo FAIL > "$log.result"
}

# Run the four-state list, at most jobs at a time, and count the results
if [ $four_state -eq 1 ]; then
  simulate=${TAPS3_SIMULATE:-}
  jobs=${TAPS3_JOBS:-4}
  run_limit=${TAPS3_TIMEOUT:-600}
  if [ -z "$simulate" ]; then
    echo "no simulator command in TAPS3_SIMULATE"
    echo "0 passed, $total failed"
    exit 1
  fi
  rm -f "$build"/logs/four_state_*.log "$build"/logs/four_state_*.log.result
  echo "running $total four-state runs with the RTL in $R30_RTL, $jobs at a time"
  begin=$(date +%s)
  for seed in $four_state_seeds; do
    for plusargs in "${four_state_runs[@]}"; do
      while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
      done
      run_four_state "$plusargs" "$seed" &
    done
  done
  wait
  passed=$(cat "$build"/logs/four_state_*.log.result 2>/dev/null | grep -cx PASS)
  failed=$(( total - passed ))
  echo "four-state runs took $(( $(date +%s) - begin )) s"
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi

# Compile the models at -O1, which builds the top bench in about 60% of the default -Os time at the same run times
compile_options=(-j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1")

# Build the bench, then again with a random start state
echo "building the testbench with the RTL in $R30_RTL"
if ! verilator --binary --timing "${compile_options[@]}" -Wno-fatal -Wno-lint -Wno-style --top dpd_top_tb \
    -f "$build/files.f" -Mdir "$build/obj" > "$build/logs/build.log" 2>&1; then
  tail -20 "$build/logs/build.log"
  echo "build failed"
  echo "0 passed, $total failed"
  exit 1
fi

# Every register and memory starts from a seeded random value, as in the gate-level
# runs of sign-off, so that state which no reset reaches shows up
echo "building the testbench with a random start state"
if ! verilator --binary --timing "${compile_options[@]}" -Wno-fatal -Wno-lint -Wno-style --top dpd_top_tb \
    --x-initial unique --x-assign unique -f "$build/files.f" -Mdir "$build/obj_random" \
    > "$build/logs/build_random.log" 2>&1; then
  tail -20 "$build/logs/build_random.log"
  echo "build failed"
  echo "0 passed, $total failed"
  exit 1
fi

# Build the partition bench, from zero and from a random start state
echo "building the partition testbench"
if ! verilator --binary --timing "${compile_options[@]}" -Wno-fatal -Wno-lint -Wno-style --top dpd_path_tb \
    -f "$build/files_path.f" -Mdir "$build/obj_path" > "$build/logs/build_path.log" 2>&1; then
  tail -20 "$build/logs/build_path.log"
  echo "build failed"
  echo "0 passed, $total failed"
  exit 1
fi
echo "building the partition testbench with a random start state"
if ! verilator --binary --timing "${compile_options[@]}" -Wno-fatal -Wno-lint -Wno-style --top dpd_path_tb \
    --x-initial unique --x-assign unique -f "$build/files_path.f" -Mdir "$build/obj_path_random" \
    > "$build/logs/build_path_random.log" 2>&1; then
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
  grep '^FIGURE' "$log" | sed 's/^/  /'
  if judge $status "$log"; then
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
