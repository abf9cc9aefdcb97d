#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."
level=$1
shift
fault=""
if [ "$1" = "skip-reset" ]; then
  fault=$1
  shift
fi
[ "$1" = "--" ] && shift
sources=("$@")

fail() {
  echo "XCHECK FAIL: rdp_$level, $*"
  exit 1
}
trap 'echo "XCHECK FAIL: rdp_$level, stopped at line $LINENO of run.sh"' ERR

case "$level" in
  top)
    faulty_file=rdp_return_port.sv
    faulty_line="rr_tag <= '0;"
    extra=(rtl/sim/fakeram7_64x256.sv)
    ;;
  lane)
    faulty_file=rdp_lane_buffer.sv
    faulty_line="write_gray <= gray(FIRST);"
    extra=()
    ;;
  *)
    echo "usage: run.sh top|lane [skip-reset] -- RTL files" >&2
    exit 2
    ;;
esac

out=build/scan_check/xcheck/$level${fault:+_skip_reset}
# One run at a time in each folder
mkdir -p "$(dirname "$out")"
exec 9> "$out.lock"
flock -n 9 || fail "another run is using $out"
rm -rf "$out"
mkdir -p "$out"
cell_models=("$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v")
for file in "${sources[@]}" "${extra[@]}" "${cell_models[@]}" "tests/xcheck/rdp_${level}_xcheck_tb.sv"; do
  [ -f "$file" ] || fail "missing $file"
done

# PACKAGES FIRST
ordered=()
for file in "${sources[@]}"; do
  grep -q '^package' "$file" && ordered+=("$file")
done
for file in "${sources[@]}"; do
  grep -q '^package' "$file" || ordered+=("$file")
done

# FAULT IN A COPY
# The copy keeps its reset line behind a define, and the define takes it out.
defines=()
if [ -n "$fault" ]; then
  mkdir -p "$out/rtl"
  copied=()
  for file in "${ordered[@]}"; do
    cp "$file" "$out/rtl/"
    copied+=("$out/rtl/$(basename "$file")")
  done
  ordered=("${copied[@]}")
  target="$out/rtl/$faulty_file"
  [ -f "$target" ] || fail "$faulty_file is not among the sources"
  matches=$(grep -cF "$faulty_line" "$target" || true)
  [ "$matches" = 1 ] || fail "'$faulty_line' found $matches times in $faulty_file, expected once"
  awk -v line="$faulty_line" '
    index($0, line) { print "`ifndef XCHECK_SKIP_RESET"; print; print "`endif"; next }
    { print }
  ' "$target" > "$target.new"
  mv "$target.new" "$target"
  defines=(-DXCHECK_SKIP_RESET)
  echo "xcheck: $faulty_file without the reset of '$faulty_line'"
fi

# COMPILE AND RUN
# The testbench goes first, so that its timescale holds for the RTL too.
iverilog -g2012 "${defines[@]}" -s "rdp_${level}_xcheck_tb" -o "$out/sim.vvp" \
  "tests/xcheck/rdp_${level}_xcheck_tb.sv" "${ordered[@]}" "${extra[@]}" "${cell_models[@]}" \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "compile failed, see $out/compile.log"; }

start=$(date +%s)
status=0
timeout 600 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1 || status=$?
grep -E '^(XCHECK|xcheck:)' "$out/sim.log" || true
echo "xcheck: rdp_$level ran $(( $(date +%s) - start )) s, log in $out/sim.log"
[ "$status" = 0 ] || fail "the simulation stopped with status $status"
if grep -q 'ERROR' "$out/sim.log"; then
  grep -m 3 'ERROR' "$out/sim.log"
  fail "the simulator reported errors"
fi
grep -q '^XCHECK PASS' "$out/sim.log" || { grep -q '^XCHECK FAIL' "$out/sim.log" || fail "no result"; exit 1; }
