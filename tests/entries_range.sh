#!/usr/bin/env bash
# ============================================================================
# entries_range.sh : testbench runs at other segment sizes
# ============================================================================
set -u

usage="usage: tests/entries_range.sh [-r RTL_DIR] [ENTRIES ...]   (ENTRIES 6 to 10, default 8 9 10;
       ENTRIES_RANGE_RUNS='+test=admission,+test=control' replaces the runs)"

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$root/rtl
while getopts "r:h" option; do
  case $option in
    r) rtl_dir=$(cd "$OPTARG" 2>/dev/null && pwd) || { echo "FAIL: no RTL folder $OPTARG"; exit 1; } ;;
    *) echo "$usage"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

sizes=("$@")
[ ${#sizes[@]} -gt 0 ] || sizes=(8 9 10)
for size in "${sizes[@]}"; do
  if ! [[ $size =~ ^[0-9]+$ ]] || [ "$size" -lt 6 ] || [ "$size" -gt 10 ]; then
    echo "$usage"
    echo "FAIL: ENTRIES $size is outside the accepted range of 6 to 10"
    exit 2
  fi
done

# Every run but the workload, whose held setup ops fill the tiles only at the built size
runs=("+test=mixed" "+test=admission" "+test=control" "+test=resets" "+test=cmpl_race"
      "+test=old_op" "+test=tag_reuse" "+test=group_chain"
      "+test=random +seed=1" "+test=random +seed=2" "+test=random +seed=3")
if [ -n "${ENTRIES_RANGE_RUNS:-}" ]; then
  IFS=, read -r -a runs <<< "$ENTRIES_RANGE_RUNS"
fi

# Tools
if ! command -v verilator > /dev/null; then
  echo "FAIL: verilator not found"
  exit 1
fi
echo "$(verilator --version) from $(command -v verilator)"
if [ -z "${FLOW_HOME:-}" ]; then
  echo "FAIL: FLOW_HOME is not set, the ICG cell model cannot be found"
  exit 1
fi
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cell_model" ]; then
  echo "FAIL: no ICG cell model at $cell_model"
  exit 1
fi
if ! lists=$(python3 -c '
import json, sys
d = json.load(open(sys.argv[1]))
print(" ".join(d["files"]))
print(" ".join(d["bench"]["files"]))
print(d["bench"]["top"], d["bench"].get("timescale") or "1ns/1ps")' "$root/design.json"); then
  echo "FAIL: design.json cannot be read"
  exit 1
fi
read -r -a design_files <<< "$(sed -n 1p <<< "$lists")"
read -r -a bench_files <<< "$(sed -n 2p <<< "$lists")"
read -r bench_top timescale <<< "$(sed -n 3p <<< "$lists")"

work=$(mktemp -d /tmp/entries_range.XXXXXX)
trap 'rm -rf "$work"' EXIT

failed=0
for size in "${sizes[@]}"; do
  start=$SECONDS

  # RTL copy with only the ENTRIES line rewritten
  mkdir -p "$work/$size/rtl"
  cp "$rtl_dir"/*.sv "$work/$size/rtl/"
  sed -i -E "s/^(  parameter int ENTRIES +=) *[0-9]+;/\1 $size;/" "$work/$size/rtl/sched_pkg.sv"
  if ! grep -Eq "^  parameter int ENTRIES += $size;" "$work/$size/rtl/sched_pkg.sv"; then
    echo "FAIL: ENTRIES line not found in $rtl_dir/sched_pkg.sv"
    exit 1
  fi

  sources=()
  for file in "${design_files[@]}"; do
    case $file in
      rtl/*) sources+=("$work/$size/$file") ;;
      *)     sources+=("$root/$file") ;;
    esac
  done
  for file in "${bench_files[@]}"; do sources+=("$root/$file"); done

  # Build with the sign-off's Verilator options
  if ! verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style \
       -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
       --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
       --top-module "$bench_top" -o bench --Mdir "$work/$size/obj" -j 4 \
       -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
       "$cell_model" "${sources[@]}" > "$work/$size/build.log" 2>&1; then
    tail -n 20 "$work/$size/build.log"
    echo "FAIL: build at ENTRIES $size"
    exit 1
  fi

  # Runs, each judged as the sign-off judges it
  for plusargs in "${runs[@]}"; do
    log=$work/$size/run.log
    # shellcheck disable=SC2086
    timeout 300 "$work/$size/obj/bench" +verilator+seed+1 $plusargs +period_ns=1 > "$log" 2>&1
    status=$?
    last=$(grep -v -e '^- ' -e '^$' "$log" | tail -n 1)
    if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
      failed=$((failed + 1))
      echo "ENTRIES $size $plusargs: FAIL (exit $status)"
      grep -e "BENCH FAIL" -e "CHECK" "$log" | tail -n 4 | sed 's/^/    /'
      [ -n "$last" ] && echo "    last line: $last"
    else
      echo "ENTRIES $size $plusargs: pass"
      grep -e "CHECK registers" -e "CHECK R1 admission: tile" -e "CHECK lone chain:" "$log" | sed 's/^/    /'
    fi
  done
  echo "ENTRIES $size: built and run in $((SECONDS - start)) s"
done

if [ $failed -gt 0 ]; then
  echo "FAIL: $failed runs did not end with BENCH PASS"
  exit 1
fi
echo "PASS: ${#runs[@]} runs at ENTRIES ${sizes[*]}"
