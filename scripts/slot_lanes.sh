#!/usr/bin/env bash
set -euo pipefail

usage="usage: scripts/slot_lanes.sh [LANES ...]"
lanes_list=("$@")
[ ${#lanes_list[@]} -gt 0 ] || lanes_list=(8 9 10)
for lanes in "${lanes_list[@]}"; do
  [[ "$lanes" =~ ^[1-9][0-9]*$ ]] || { echo "$usage"; exit 2; }
done

cd "$(dirname "$0")/.."

fail() {
  echo "slot_lanes: FAIL $*"
  exit 1
}

# BENCH SETTINGS
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["files"][0])')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
timescale=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["timescale"])')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
workload=$(python3 -c 'import json; print(next(run for run in json.load(open("design.json"))["bench"]["plusargs"] if "+workload" in run.split()))')
read -r -a plusargs <<< "$workload"

work_root=build/slot_lanes
mkdir -p "$work_root"

# CLOCK GATE MODEL
# The kit's ICG model clocks its latch from the delayed nets of $setuphold, which Verilator leaves undriven.
# A latch model of the cell stands in, as in the sign-off bench.
cat > "$work_root/icg_model.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF

summary=()
status=0
for lanes in "${lanes_list[@]}"; do
  work=$work_root/lanes$lanes
  rm -rf "$work"
  mkdir -p "$work"

  # BENCH COPY
  # The bench instantiates the design without a parameter, so a run-time copy sets LANES on the instance.
  sed -E "s/^(\s*)dumbleyung_dr dut \(/\1dumbleyung_dr #(.LANES($lanes)) dut (/" "$bench" > "$work/bench.sv"
  [ "$(grep -c "dumbleyung_dr #(.LANES($lanes)) dut (" "$work/bench.sv")" -eq 1 ] || fail "no instance dut in $bench"

  # BUILD
  verilator --cc --main --exe --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --top-module "$top" --prefix Vbench -o bench --Mdir "$work/obj" \
    "$work_root/icg_model.sv" sim/fakeram_256x64.v sim/fakeram7_128x64.v "${rtl[@]}" "$work/bench.sv" \
    > "$work/build.log" 2>&1 || { grep "^%Error" "$work/build.log" | head -10; fail "LANES $lanes: Verilator could not build the bench"; }
  env MAKEFLAGS= make -s -C "$work/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
    > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "LANES $lanes: the bench does not compile"; }

  # RUN
  timeout 600 "$work/obj/bench" +verilator+seed+1 "${plusargs[@]}" "+period_ns=$period" > "$work/sim.log" 2>&1 || true
  grep -E "^(case |FIGURE|BENCH|%Error)" "$work/sim.log" | sed "s/^/slot_lanes: LANES $lanes: /"

  # RESULT
  # The figure counts the gaps from the third trailer on, to leave out the fill of the first two events, and so does
  # the range.
  figure=$(awk '$1 == "FIGURE" && $2 == "slot_cycles" { print $3 }' "$work/sim.log")
  range=$(awk '$1 == "trailer" && $2 >= 3 { gap = $6; if (min == "" || gap < min) min = gap; if (gap > max) max = gap }
               END { if (min != "") print min " to " max }' "$work/sim.log")
  if grep -q "^BENCH PASS" "$work/sim.log"; then
    verdict="BENCH PASS"
  elif grep -q "^BENCH FAIL.*: slot of [0-9]* cycles exceeds" "$work/sim.log" && ! grep -q "^%Error" "$work/sim.log"; then
    verdict="slot limit only"
  else
    verdict="FAIL"
    status=1
  fi
  [ -n "$figure" ] || { figure="none"; status=1; }
  summary+=("$(printf '%-6s %-6s %-12s %s' "$lanes" "$figure" "${range:-none}" "$verdict")")
done

# SUMMARY
printf '%-6s %-6s %-12s %s\n' LANES slot gaps verdict
printf '%s\n' "${summary[@]}"
[ "$status" -eq 0 ] || fail "a run failed on more than the slot limit or gave no figure (logs in $work_root)"
echo "slot_lanes: done, logs in $work_root"
