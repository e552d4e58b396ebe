#!/bin/bash
# The scan shift check must fail on partition netlists with a broken chain,
# and on a stitching report that does not match the netlist.
# Usage: test_scan_shift.sh NETLIST FOLDER
# SCAN_SHIFT_SIMULATE, SCAN_KIT_MODELS, SCAN_MACRO_MODELS, SCAN_DECODER_CLOCKS
# and SCAN_BENCH come from the make fragment.
set -uo pipefail

netlist=$1
folder=$2
chain=9

for variable in SCAN_SHIFT_SIMULATE SCAN_KIT_MODELS SCAN_MACRO_MODELS SCAN_DECODER_CLOCKS SCAN_BENCH; do
  if [ -z "${!variable:-}" ]; then
    echo "test-scan-shift: FAIL, $variable is not set"
    exit 1
  fi
done
if [ ! -s "$netlist" ]; then
  echo "test-scan-shift: FAIL, no netlist at $netlist"
  exit 1
fi

rm -rf "$folder"
mkdir -p "$folder/good" "$folder/swap" "$folder/flip" "$folder/cut"

# shellcheck disable=SC2086
generate() {
  python3 scripts/scan_shift.py --top mdd_decoder --netlist "$1" \
    --kit-models $SCAN_KIT_MODELS --macro-models $SCAN_MACRO_MODELS \
    --chain-clocks $SCAN_DECODER_CLOCKS --spares 'spare_*' --out "$2" > "$2/chains.log" 2>&1
}

# The bench of the good netlist, run on another netlist
# shellcheck disable=SC2086
simulate_good_bench() {
  printf '%s\n' "$(realpath "$folder/good/cells.v")" $(realpath $SCAN_MACRO_MODELS) "$(realpath "$1")" \
    "$(realpath "$folder/good/scan_shift_dut.sv")" "$(realpath "$SCAN_BENCH")" > "$2/files.f"
  $SCAN_SHIFT_SIMULATE -f "$2/files.f" > "$2/sim.log" 2>&1
}

if ! generate "$netlist" "$folder/good"; then
  cat "$folder/good/chains.log"
  echo "test-scan-shift: FAIL, the netlist as it is does not trace"
  exit 1
fi

# Netlist copies with chain 9 broken, from the chain report
# swap: the 10th and 20th flops swap their scan inputs. The flops from the
#   10th to the 19th then shift in a loop of their own, off the chain, and
#   the chain is ten flops shorter.
# flip: the first buffer or inverter on the chain's path becomes the other
#   kind, so the chain's polarity turns.
# cut: the 60th flop takes its scan input from an open net.
mutate() {
  python3 - "$1" "$folder/good/chains.json" "$netlist" "$2" "$chain" <<'PYTHON'
import json
import re
import sys

mode, report_path, netlist_path, out_path = sys.argv[1:5]
report = json.load(open(report_path))["chains"][int(sys.argv[5])]
text = open(netlist_path).read()


def instance(name):
    match = re.search(r"\n\s*(\w+)\s+\\?" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
    if match is None:
        sys.exit(f"mutant: no instance {name}")
    return match


if mode == "swap":
    first, second = report["flops"][9], report["flops"][19]
    spans = []
    for name, other in ((first, second), (second, first)):
        net = re.search(r"\.SI\(([^()]*)\)", instance(other).group(2)).group(1)
        match = instance(name)
        pin = re.search(r"\.SI\(([^()]*)\)", match.group(2))
        spans.append((match.start(2) + pin.start(1), match.start(2) + pin.end(1), net))
    print(f"mutant: {first} and {second} swap their scan inputs")
elif mode == "cut":
    flop = report["flops"][59]
    match = instance(flop)
    pin = re.search(r"\.SI\(([^()]*)\)", match.group(2))
    spans = [(match.start(2) + pin.start(1), match.start(2) + pin.end(1), "scan_cut_open")]
    print(f"mutant: {flop} takes its scan input from an open net")
else:
    cell = report["path_cells"][0]
    match = instance(cell)
    master = match.group(1)
    replacement = "INVx2_ASAP7_75t_L" if master.startswith(("BUF", "HB")) else "BUFx2_ASAP7_75t_L"
    spans = [(match.start(1), match.end(1), replacement)]
    print(f"mutant: {cell} turns from {master} into {replacement}")
for start, end, value in sorted(spans, reverse=True):
    text = text[:start] + value + text[end:]
open(out_path, "w").write(text)
PYTHON
}

for mode in swap flip cut; do
  if ! mutate $mode "$folder/$mode/mdd_decoder.v" || cmp -s "$netlist" "$folder/$mode/mdd_decoder.v"; then
    echo "test-scan-shift: FAIL, the $mode mutant was not written"
    exit 1
  fi
done

failures=0

# Case 1: the whole check on the swap stops at the trace, because the
# looped flops are on no chain.
mkdir -p "$folder/swap/check"
if generate "$folder/swap/mdd_decoder.v" "$folder/swap/check"; then
  echo "test-scan-shift: FAIL, the trace passed the swapped scan inputs"
  failures=$((failures + 1))
elif grep -q "scan flops are on no chain" "$folder/swap/check/chains.log"; then
  grep "scan shift: FAIL" "$folder/swap/check/chains.log"
  echo "test-scan-shift: case 1 PASS, the trace failed on the swapped scan inputs"
else
  cat "$folder/swap/check/chains.log"
  echo "test-scan-shift: FAIL, the trace failed on the swapped scan inputs for another reason"
  failures=$((failures + 1))
fi

# Case 2: the good bench on the swap. The simulation has to find the short
# chain by itself.
if simulate_good_bench "$folder/swap/mdd_decoder.v" "$folder/swap"; then
  echo "test-scan-shift: FAIL, the simulation passed the swapped scan inputs"
  failures=$((failures + 1))
elif grep -q "^chain $chain: .*FAIL$" "$folder/swap/sim.log" \
  && grep -q "^Chains: 9 passed, 1 failed" "$folder/swap/sim.log"; then
  grep "^chain $chain:" "$folder/swap/sim.log"
  echo "test-scan-shift: case 2 PASS, the simulation failed on chain $chain alone"
else
  tail -n 20 "$folder/swap/sim.log"
  echo "test-scan-shift: FAIL, the simulation of the swap did not fail on chain $chain alone"
  failures=$((failures + 1))
fi

# Case 3: the good bench on the flipped path cell. The chain keeps its
# length, and only the polarity tells.
if simulate_good_bench "$folder/flip/mdd_decoder.v" "$folder/flip"; then
  echo "test-scan-shift: FAIL, the simulation passed the turned polarity"
  failures=$((failures + 1))
elif grep -q "^chain $chain: .*(observed [a-z]*).*FAIL$" "$folder/flip/sim.log" \
  && ! grep -q "^chain $chain: .*polarity \([a-z]*\) (observed \1)" "$folder/flip/sim.log" \
  && grep -q "^Chains: 9 passed, 1 failed" "$folder/flip/sim.log"; then
  grep "^chain $chain:" "$folder/flip/sim.log"
  echo "test-scan-shift: case 3 PASS, the simulation saw the turned polarity of chain $chain"
else
  tail -n 20 "$folder/flip/sim.log"
  echo "test-scan-shift: FAIL, the simulation of the flip did not fail on the polarity of chain $chain"
  failures=$((failures + 1))
fi

# Case 4: the cut chain. The trace stops at the open net, and with the good
# bench the x past the cut has to fail as soon as it reaches scan_out.
mkdir -p "$folder/cut/check"
if generate "$folder/cut/mdd_decoder.v" "$folder/cut/check" \
  || ! grep -q "traces back to scan_cut_open, which is no scan_in bit" "$folder/cut/check/chains.log"; then
  cat "$folder/cut/check/chains.log"
  echo "test-scan-shift: FAIL, the trace did not stop at the cut"
  failures=$((failures + 1))
elif simulate_good_bench "$folder/cut/mdd_decoder.v" "$folder/cut"; then
  echo "test-scan-shift: FAIL, the simulation passed the cut chain"
  failures=$((failures + 1))
elif grep -q "^scan shift: chain $chain shift [0-9]*: scan_out x" "$folder/cut/sim.log" \
  && grep -q "^Chains: 9 passed, 1 failed" "$folder/cut/sim.log"; then
  grep "scan shift: FAIL" "$folder/cut/check/chains.log"
  grep -m 1 "^scan shift: chain $chain shift" "$folder/cut/sim.log"
  grep "^chain $chain:" "$folder/cut/sim.log"
  echo "test-scan-shift: case 4 PASS, the trace stopped at the cut and the simulation failed on x"
else
  tail -n 20 "$folder/cut/sim.log"
  echo "test-scan-shift: FAIL, the simulation of the cut did not fail on x in chain $chain alone"
  failures=$((failures + 1))
fi

# Case 5: the netlist as it is against a stitching report that gives chain 9
# one flop more than it has
mkdir -p "$folder/report"
python3 - "$folder/good/chains.json" "$chain" > "$folder/report/scan_chains.rpt" <<'PYTHON'
import json
import sys

chains = json.load(open(sys.argv[1]))["chains"]
print(f"{'chain':<6} {'clock':<9} {'flops':>7}  first / last")
for chain in chains:
    count = len(chain["flops"]) + (1 if chain["chain"] == int(sys.argv[2]) else 0)
    print(f"{chain['chain']:<6d} {chain['clock']:<9} {count:>7d}  {chain['first']} / {chain['last']}")
PYTHON
# shellcheck disable=SC2086
if python3 scripts/scan_shift.py --top mdd_decoder --netlist "$netlist" \
  --kit-models $SCAN_KIT_MODELS --macro-models $SCAN_MACRO_MODELS \
  --chain-clocks $SCAN_DECODER_CLOCKS --spares 'spare_*' --stitch-report "$folder/report/scan_chains.rpt" \
  --out "$folder/report" > "$folder/report/chains.log" 2>&1; then
  echo "test-scan-shift: FAIL, the trace agreed with a wrong stitching report"
  failures=$((failures + 1))
elif grep -q "stitch report: chain $chain is" "$folder/report/chains.log" \
  && grep -q "^stitch report: 10 chains compared, 1 differences" "$folder/report/chains.log"; then
  grep "stitch report: chain" "$folder/report/chains.log"
  echo "test-scan-shift: case 5 PASS, the trace disagreed with the wrong stitching report on chain $chain alone"
else
  cat "$folder/report/chains.log"
  echo "test-scan-shift: FAIL, the wrong stitching report failed for another reason"
  failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
  echo "test-scan-shift: FAIL"
  exit 1
fi
echo "test-scan-shift: PASS, the check failed on every broken chain as it should"
