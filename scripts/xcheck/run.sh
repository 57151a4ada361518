#!/bin/bash
# usage: scripts/xcheck/run.sh [--broken] [rtl] [netlist]
set -u
cd "$(dirname "$0")/../.."

broken=0
views=()
for word in "$@"; do
  case $word in
    --broken) broken=1 ;;
    rtl|netlist) views+=("$word") ;;
    *) echo "unknown argument $word"; exit 2 ;;
  esac
done
[ ${#views[@]} -eq 0 ] && views=(rtl netlist)
[ $broken -eq 1 ] && views=(rtl)

levels=${LEVELS:-vcat_member quinoa_vcat}
cycles=${XCHECK_CYCLES:-3000}
build_root=${BUILD_ROOT:-build}
work=${XCHECK_WORK:-$build_root/checks/xcheck}
# another build of the top (an ECO) with the sources that it was made from
design=${XCHECK_DESIGN:-designs/quinoa_vcat.json}
top_dir=${XCHECK_TOP_DIR:-$build_root/quinoa_vcat}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$work"

# the simulator command and its options are make variables of tools/tools.mk
make_variable() {
  make -s --no-print-directory -f tools/tools.mk --eval "show_variable: ; @echo \$($1)" show_variable
}

for name in SIM SIM_FLAGS SIM_NETLIST_FLAGS; do
  if [ -z "${!name+set}" ]; then
    declare "$name=$(make_variable "$name")"
  fi
done
if [ -z "$SIM" ]; then
  echo "FAIL xcheck: no simulator command, SIM is empty"
  exit 1
fi

rtl_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")

models=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in $(grep -ho 'RM_IHPSG13_1P_[0-9x]*_c2_bm_bist' rtl/vcat_sram_*.sv | sort -u); do
  models+=("$kit/sg13g2_sram/verilog/$macro.v")
done
models+=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")

# a copy of the RTL with the reset of one control flop taken out
declare -A break_file=(
  [vcat_member]=rtl/vcat_member.sv
  [quinoa_vcat]=rtl/vcat_egress_fifo.sv
)
declare -A break_line=(
  [vcat_member]="phase <= 6'b000001;"
  [quinoa_vcat]="count <= 3'd0;"
)

break_rtl() {
  local level=$1 copy=$work/${level}_broken
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/"
  grep -vF "${break_line[$level]}" "${break_file[$level]}" > "$copy/${break_file[$level]}"
  if cmp -s "${break_file[$level]}" "$copy/${break_file[$level]}"; then
    echo "xcheck: ${break_line[$level]} not found in ${break_file[$level]}" >&2
    return 1
  fi
  diff -u "${break_file[$level]}" "$copy/${break_file[$level]}" > "$copy/reset.diff"
  echo "$copy"
}

passed=0
failed=0

for level in $levels; do
  case $level in
    vcat_member) bench=xcheck_member_tb ;;
    quinoa_vcat) bench=xcheck_top_tb ;;
    *) echo "FAIL xcheck $level: no bench for this level"; failed=$((failed + 1)); continue ;;
  esac

  for view in "${views[@]}"; do
    run=${level}_$view
    [ $broken -eq 1 ] && run=${level}_broken
    list=$work/$run.f
    log=$work/$run.log
    flags=()
    printf '%s\n' "${models[@]}" > "$list"

    if [ $broken -eq 1 ]; then
      if ! root=$(break_rtl "$level"); then
        echo "FAIL xcheck $level broken: the reset to remove was not found"
        failed=$((failed + 1))
        continue
      fi
      sed "s|^rtl/|$root/rtl/|" <<< "$rtl_files" >> "$list"
    elif [ "$view" = rtl ]; then
      echo "$rtl_files" >> "$list"
    else
      netlist=$build_root/$level/1_synth.v
      [ "$level" = quinoa_vcat ] && netlist=$top_dir/1_synth.v
      if [ ! -f "$netlist" ]; then
        echo "FAIL xcheck $level netlist: $netlist missing"
        failed=$((failed + 1))
        continue
      fi
      # the top's netlist holds the partition as a black box, which runs as RTL
      if [ "$level" = quinoa_vcat ]; then
        grep -E '(^|/)rtl/(vcat_pkg|vcat_member|vcat_sram_256x64|vcat_clock_gate|vcat_reset_sync|vcat_sync)' \
          <<< "$rtl_files" >> "$list"
      fi
      echo "$netlist" >> "$list"
      # shellcheck disable=SC2206
      flags=($SIM_NETLIST_FLAGS)
    fi
    echo "scripts/xcheck/$bench.sv" >> "$list"

    start=$(date +%s)
    # shellcheck disable=SC2086
    $SIM $SIM_FLAGS "${flags[@]}" +define+FUNCTIONAL -f "$list" -top "$bench" +cycles="$cycles" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    summary=$(grep -m 1 '^xcheck: [0-9]' "$log" || echo "no summary")

    if [ $status -eq 0 ] && grep -qx 'XCHECK PASS' "$log" && ! grep -q 'XCHECK FAIL' "$log"; then
      echo "PASS xcheck $run (${summary#xcheck: }, ${seconds} s)"
      passed=$((passed + 1))
    else
      problem=$(grep -m 1 -E '^xcheck: .*(unknown at| not )' "$log" || grep -m 1 -E '^ERROR|[Ee]rror:' "$log")
      echo "FAIL xcheck $run: ${problem:-exit status $status, no verdict} (${summary#xcheck: }; $log)"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
