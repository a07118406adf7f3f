#!/usr/bin/env bash
set -euo pipefail

usage="usage: scripts/four_state.sh [--rtl DIR | --netlist FILE]"
source_dir=""
netlist=""
case "${1:-}" in
  "") ;;
  --rtl) source_dir=$(realpath -m "${2:?$usage}") ;;
  --netlist) netlist=$(realpath -m "${2:?$usage}") ;;
  *) echo "$usage"; exit 2 ;;
esac

cd "$(dirname "$0")/.."

fail() {
  echo "four_state: FAIL $*"
  exit 1
}

kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
bench=tests/four_state/four_state_tb.sv
if [ -n "$netlist" ]; then
  name=$(basename "$netlist" .v)
elif [ -n "$source_dir" ]; then
  name=$(basename "$source_dir")
else
  name=rtl
fi
work=build/checks/four_state/$name
rm -rf "$work"
mkdir -p "$work"

# SOURCES
sources=()
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "no netlist $netlist"
  sources+=("$netlist")
  echo "four_state: $name: netlist $netlist"
else
  # Icarus parses no implication in a concurrent assertion, so each run-time copy writes A |-> B as !(A) || (B).
  # Icarus then drops the concurrent assertions, so they are not checked here.
  mkdir -p "$work/rtl"
  if ! python3 - "$work/rtl" "$source_dir" > "$work/sources.txt" 2> "$work/rewrite.log" <<'EOF'
import json
import re
import sys
from pathlib import Path

target, source_dir = Path(sys.argv[1]), sys.argv[2]


def closing(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    raise ValueError("unbalanced parentheses")


def rewrite(text):
    count = 0
    output = []
    position = 0
    for match in re.finditer(r"assert\s+property\s*\(", text):
        if match.start() < position:
            continue
        open_paren = match.end() - 1
        close_paren = closing(text, open_paren)
        inner = text[open_paren + 1:close_paren]
        prefix = ""
        head = re.match(r"\s*@", inner)
        if head:
            end = closing(inner, inner.index("(", head.end() - 1))
            prefix, inner = inner[:end + 1], inner[end + 1:]
        disable = re.match(r"\s*disable\s+iff\s*\(", inner)
        if disable:
            end = closing(inner, disable.end() - 1)
            prefix, inner = prefix + inner[:end + 1], inner[end + 1:]
        if "|->" in inner:
            antecedent, consequent = inner.split("|->", 1)
            inner = f" !({antecedent.strip()}) || ({consequent.strip()})"
            count += 1
        output.append(text[position:open_paren + 1] + prefix + inner)
        position = close_paren
    output.append(text[position:])
    return "".join(output), count


files = json.load(open("design.json"))["files"]
total = 0
for name in files:
    source = Path(source_dir) / Path(name).name if source_dir else Path(name)
    text, count = rewrite(source.read_text())
    total += count
    copy = target / Path(name).name
    copy.write_text(text)
    print(copy)
print(f"four_state: {len(files)} files, {total} implications rewritten for Icarus", file=sys.stderr)
EOF
  then
    cat "$work/rewrite.log"
    fail "cannot read the RTL"
  fi
  mapfile -t copies < "$work/sources.txt"
  sources+=("${copies[@]}")
  echo "four_state: $name: RTL from ${source_dir:-design.json}"
  cat "$work/rewrite.log"
fi
sources+=(sim/fakeram_256x64.v sim/fakeram7_128x64.v)

# CELL MODELS
# The kit models RVT cells only. The LVT and SLVT twins are run-time copies under their own names. Sequential
# outputs get 20 ps, because the netlist's clock gates put their flops a few delta cycles behind the others and
# zero-delay flops would race them.
cells=$work/cells
mkdir -p "$cells"
for flavour in R L SL; do
  for file in "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v "$kit"/empty.v; do
    [ -f "$file" ] || fail "no cell model $file"
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file"
  done > "$cells/comb_$flavour.v"
  sequential=$(ls "$kit"/asap7sc7p5t_SEQ_RVT_*.v)
  sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" -e 's/^(\s*)buf \((QN?), /\1buf #(0.02) (\2, /' \
    "$sequential" > "$cells/seq_$flavour.v"
  sources+=("$cells/seq_$flavour.v")
  if [ -n "$netlist" ]; then
    sources+=("$cells/comb_$flavour.v")
  fi
done

# BUILD AND RUN
iverilog -g2012 -gsupported-assertions -o "$work/four_state.vvp" -s four_state_tb "$bench" "${sources[@]}" \
  > "$work/compile.log" 2>&1 || {
  grep -v "sorry:" "$work/compile.log" | head -20
  fail "$name: Icarus could not build the bench"
}
timeout 1800 vvp -n "$work/four_state.vvp" > "$work/sim.log" 2>&1 || true
grep -E "^(four_state|FOUR_STATE)" "$work/sim.log" | head -40

# VERDICT
if grep -q "^FOUR_STATE FAIL" "$work/sim.log"; then
  fail "$name (log $work/sim.log)"
fi
grep -q "^FOUR_STATE PASS" "$work/sim.log" || fail "$name: the run ended without a verdict (log $work/sim.log)"
echo "four_state: PASS $name"
