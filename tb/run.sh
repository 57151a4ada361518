#!/bin/bash
# usage: tb/run.sh [verilator|simulator] [32|64] [test]
set -u
cd "$(dirname "$0")/.."

only_tool=${1:-all}
only_width=${2:-all}
only_test=${3:-}
root=build/tb
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
design=designs/quinoa_vcat.json
mkdir -p $root

# sources from the design description, then the kit models it leaves out
python3 - "$design" > $root/files.f <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"] + design["bench"]["files"]:
    print(name)
EOF
python3 - "$design" > $root/runs.txt <<'EOF'
import json, sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(entry)
EOF
# runs too long for the sign-off set
cat tests/cases/long_runs.txt >> $root/runs.txt

models=(
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$pdk/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$pdk/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)

passed=0
failed=0

elapsed() {
  awk -v start="$1" -v now="$(date +%s%N)" 'BEGIN { printf "%.1f", (now - start) / 1e9 }'
}

report() {
  local name=$1 log=$2 seconds=$3 status=$4
  local last
  last=$(grep -v -E '^(FIGURE |- |\s*$)' "$log" | grep -v -E 'Verilog \$finish' | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-48s %6s s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL %-48s %6s s  exit %s  %s\n' "$name" "$seconds" "$status" "$(grep -m 1 -E 'ERROR|BENCH FAIL|%Error' "$log")"
  fi
}

build_verilator() {
  local width=$1 folder=$root/verilator_$width
  local defines=()
  [ "$width" = 32 ] && defines=(-DVCAT_DESKEW_32)
  mkdir -p "$folder"
  if [ -x "$folder/obj/bench" ] && [ -z "$(find tb rtl $design -newer "$folder/obj/bench" -name "*.sv*" -o -newer "$folder/obj/bench" -name "*.json" | head -n 1)" ]; then
    return 0
  fi
  verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-ZERODLY -Wno-MODDUP -DFUNCTIONAL "${defines[@]}" --x-initial unique --x-assign unique \
    -Itb --top-module quinoa_vcat_tb --Mdir "$folder/obj" -o bench \
    "${models[@]}" $(cat $root/files.f) > "$folder/build.log" 2>&1
}

run_verilator() {
  local width=$1 folder=$root/verilator_$width
  if ! build_verilator "$width"; then
    echo "verilator build at width $width failed, see $folder/build.log"
    failed=$((failed + $(wc -l < $root/runs.txt)))
    return
  fi
  while read -r entry; do
    local name=${entry%% *}
    name=${name#+test=}
    [ -n "$only_test" ] && [ "$name" != "$only_test" ] && continue
    local log=$folder/$name.log start=$(date +%s%N)
    # shellcheck disable=SC2086
    "$folder/obj/bench" $entry +period_ns=8 > "$log" 2>&1
    local status=$?
    report "verilator $width $name" "$log" "$(elapsed "$start")" $status
  done < $root/runs.txt
}

# the team's four-state simulator, as the make include names it
tool_variable() {
  make -s --no-print-directory -f tools/tools.mk --eval="print: ; @echo \$($1)" print
}

run_simulator() {
  local width=$1 folder=$root/simulator_$width
  local simulate flags random_start
  read -r -a simulate <<< "${SIM:-$(tool_variable SIM)}"
  read -r -a flags <<< "${SIM_FLAGS:-$(tool_variable SIM_FLAGS)}"
  random_start=${SIM_RANDOM_START:-$(tool_variable SIM_RANDOM_START)}
  local defines=()
  [ "$width" = 32 ] && defines=(+define+VCAT_DESKEW_32)
  mkdir -p "$folder"
  printf '%s\n' "${models[@]}" $(cat $root/files.f) > "$folder/files.f"
  while read -r entry; do
    local name=${entry%% *}
    name=${name#+test=}
    [ -n "$only_test" ] && [ "$name" != "$only_test" ] && continue
    local log=$folder/$name.log start=$(date +%s%N)
    local args=() seed=1 start_state=""
    for word in $entry; do
      case $word in
        +verilator+seed+*) seed=${word#+verilator+seed+} ;;
        +verilator+rand+reset+2) start_state=random ;;
        +verilator+*) ;;
        *) args+=("$word") ;;
      esac
    done
    # a random start where the include gives the option, else from unknown
    if [ "$start_state" = random ] && [ -n "$random_start" ]; then
      # shellcheck disable=SC2206
      args+=(${random_start//SEED/$seed})
    elif [ "$start_state" = random ]; then
      name="$name (from X)"
    fi
    "${simulate[@]}" "${flags[@]}" +define+FUNCTIONAL "${defines[@]}" -Itb -f "$folder/files.f" \
      --top quinoa_vcat_tb "${args[@]}" +period_ns=8 > "$log" 2>&1
    local status=$?
    report "simulator $width $name" "$log" "$(elapsed "$start")" $status
  done < $root/runs.txt
}

for width in 32 64; do
  [ "$only_width" != all ] && [ "$only_width" != "$width" ] && continue
  [ "$only_tool" = all ] || [ "$only_tool" = verilator ] && run_verilator $width
  [ "$only_tool" = all ] || [ "$only_tool" = simulator ] && run_simulator $width
done

echo "$passed passed, $failed failed"
if [ "$passed" -eq 0 ] && [ "$failed" -eq 0 ]; then
  echo "no run matches ${only_tool} ${only_width} ${only_test}"
  exit 1
fi
[ "$failed" -eq 0 ]
