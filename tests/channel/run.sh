#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."
out=build/channel_rtl
mkdir -p "$out"

cell_models=("$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v")
rtl=(
  rtl/rdp_pkg.sv
  rtl/rdp_clock_gate.sv
  rtl/rdp_half_order.sv
  rtl/rdp_issue_queue.sv
  rtl/rdp_arrival_check.sv
  rtl/rdp_deskew.sv
  rtl/rdp_sram_64x256.sv
  rtl/sim/fakeram7_64x256.sv
  rtl/rdp_read_buffer.sv
  rtl/rdp_late_select.sv
  rtl/rdp_return_port.sv
  rtl/rdp_channel.sv
)

verilator --lint-only -Wall --timescale-override 1ps/1ps --top-module rdp_channel \
  tests/channel/lint.vlt "${rtl[@]}" "${cell_models[@]}"

verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module rdp_channel_tb \
  --Mdir "$out/obj" -o channel_smoke tests/channel/lint.vlt "${rtl[@]}" "${cell_models[@]}" \
  tests/channel/rdp_channel_tb.sv > "$out/build.log" 2>&1

status=0
for seed in 1 2 3; do
  log="$out/run_seed_$seed.log"
  "$out/obj/channel_smoke" +verilator+seed+"$seed" > "$log" 2>&1 || true
  result=$(grep -E "CHANNEL SMOKE (PASS|FAIL)" "$log" || echo "CHANNEL SMOKE FAIL: no result")
  echo "seed $seed: $result"
  case "$result" in
    "CHANNEL SMOKE PASS") ;;
    *) status=1 ;;
  esac
done
exit "$status"
