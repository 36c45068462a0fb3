#!/usr/bin/env bash
# Testbench build and runs

set -u

usage() {
  cat <<'TEXT'
scripts/run_bench.sh [--four-state] [--zero-start] [--seed N] [--sources DIR] [--cases DIR] [RUN ...]

Builds the testbench with Verilator and runs every run, or the runs named. Verilator starts every
register and memory from random values (seed N) unless --zero-start is given. --four-state runs
the same runs in the four-state simulator given by FOUR_STATE_SIM.

--sources DIR takes the RTL and testbench from DIR/rtl and DIR/tb, such as the patched copy of the
ECO (build/eco/src) or of the two-lane derivative (build/l2/src), and builds in DIR/../bench. Its
runs are then every case of its case folder and the generated runs. The testbench reads the cases
of its own lane count, tests/cases at L = 5 and tests/cases_lN otherwise; --cases DIR reads them
from DIR instead.
TEXT
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

mode=verilator
seed=1
start_state=random
sources=.
cases=
runs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --four-state) mode=four-state ;;
    --zero-start) start_state=zero ;;
    --seed) seed=$2; shift ;;
    --sources) sources=${2%/}; shift ;;
    --cases) cases=${2%/}; shift ;;
    -h|--help) usage; exit 0 ;;
    -*) echo "unknown option $1" >&2; exit 2 ;;
    *) runs+=("$1") ;;
  esac
  shift
done
for folder in "$sources/rtl" "$sources/tb" ${cases:+"$cases"}; do
  if [ ! -d "$folder" ]; then
    echo "no folder $folder" >&2
    exit 2
  fi
done

# Take the lane count and the case folder from the testbench's package
lanes=$(sed -n 's/^ *localparam int LANES = \([0-9]*\);.*/\1/p' "$sources/tb/kasama_tb_pkg.sv")
if [ -z "$lanes" ]; then
  echo "no LANES in $sources/tb/kasama_tb_pkg.sv" >&2
  exit 2
fi
case_folder=${cases:-tests/cases}
if [ -z "$cases" ] && [ "$lanes" != 5 ]; then
  case_folder=tests/cases_l$lanes
fi
case_args=()
if [ -n "$cases" ]; then
  case_args=(+cases="$cases/")
fi

if [ ${#runs[@]} -eq 0 ]; then
  if [ "$sources" = . ]; then
    runs=(workload spacing outage edges cancel random core_reset overwrite hot limits ahb resets)
  else
    runs=($(ls "$case_folder") ahb resets ports switch)
  fi
fi

period_ns=8.889
out=build/bench
if [ "$sources" != . ]; then
  out=$(dirname "$sources")/bench
fi
mkdir -p "$out/logs"
echo "sources $sources, L = $lanes, cases in $case_folder"
prefix=
if [ "$sources" != . ]; then
  prefix=$sources/
fi

# Write the file list: the package first, then the rest of the RTL, models and testbench
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
{
  echo "${prefix}rtl/kasama_pkg.sv"
  ls "${prefix}"rtl/*.sv | grep -v 'rtl/kasama_pkg.sv$'
  echo "$sram"
  ls "${prefix}"tb/models/*.v
  echo "${prefix}tb/kasama_tb_pkg.sv"
  echo "${prefix}tb/kasama_tb_reference.sv"
  echo "${prefix}tb/kasama_ahb_master.sv"
  echo "${prefix}tb/read_once_check.sv"
  echo "${prefix}tb/crossing_split.sv"
  echo "${prefix}tb/kasama_tb.sv"
} > "$out/files.f"

if [ "$mode" = verilator ]; then
  echo "building the testbench"
  start=$(date +%s.%N)
  if ! verilator --binary --timing -Wno-fatal -O2 -j 4 --timescale 1ns/1ps \
      --x-assign unique --x-initial unique \
      --top-module kasama_tb -f "$out/files.f" -Mdir "$out/obj" -o kasama_tb > "$out/logs/build.log" 2>&1; then
    grep -m 20 '%Error' "$out/logs/build.log"
    echo "build failed, see $out/logs/build.log"
    exit 1
  fi
  printf 'built in %.1f s\n' "$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')"
else
  # FOUR_STATE_SIM is a command that takes a file list after -f and then plusargs
  if [ -z "${FOUR_STATE_SIM:-}" ]; then
    echo "FOUR_STATE_SIM is not set; tools/ gives the command of the four-state simulator" >&2
    exit 2
  fi
fi

# Run each case and judge it by its own last line
failed=0
total=0
for run in "${runs[@]}"; do
  log=$out/logs/$mode-$run.log
  if [ "$mode" = verilator ]; then
    log=$out/logs/$mode-$start_state-$run.log
  fi
  start=$(date +%s.%N)
  if [ "$mode" = verilator ]; then
    random_start=(+verilator+seed+"$seed" +verilator+rand+reset+2)
    if [ $start_state = zero ]; then
      random_start=()
    fi
    "$out/obj/kasama_tb" +test="$run" "${random_start[@]}" "${case_args[@]}" +period_ns=$period_ns > "$log" 2>&1
  else
    $FOUR_STATE_SIM -f "$out/files.f" +test="$run" "${case_args[@]}" +period_ns=$period_ns > "$log" 2>&1
  fi
  status=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')
  total=$(awk -v a="$total" -v b="$seconds" 'BEGIN { print a + b }')

  # The simulators add lines of their own, which begin with "- ", after the run's
  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  verdict=PASS
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-14s %-4s %6.1f s  %s\n' "$run" "$verdict" "$seconds" "$last"
  if [ "$verdict" = FAIL ]; then
    grep -m 6 'ERROR:' "$log" | sed 's/^/            /'
  fi
  grep '^FIGURE' "$log" | sed 's/^/            /'
done

printf 'runs together %.1f s, %d of %d failed\n' "$total" "$failed" "${#runs[@]}"
[ $failed -eq 0 ]
