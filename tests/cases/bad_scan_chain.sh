#!/usr/bin/env bash
# ============================================================================
# bad_scan_chain.sh : scan shift against a netlist with one chain cut
# ============================================================================
# Follows chain 3 of the last netlist that scripts/scan_shift.sh simulated to
# its middle flop, ties that flop's scan input high in a copy, and passes
# only if the scan shift then fails on chain 3 alone.
set -euo pipefail
cd "$(dirname "$0")/../.."

scan_build=${1:-build/scan}
good_netlist=$scan_build/stlf_scan_netlist.v
bad_build=$scan_build/bad
bad_netlist=$bad_build/stlf_bad_chain.v
chain=3
test -r "$good_netlist" || { echo "bad_scan_chain: $good_netlist is missing; run scripts/scan_shift.sh first"; exit 1; }
mkdir -p "$bad_build"

python3 - "$good_netlist" "$bad_netlist" "$chain" <<'PY'
import re, sys
from collections import defaultdict

text = open(sys.argv[1]).read()
chain = int(sys.argv[3])

# Instances and their pin connections
instances = {}
loads = defaultdict(list)
header = re.compile(r'^ (\w+) (\\\S+ |\S+) \((.*?)\);', re.M | re.S)
pin = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)', re.S)
for match in header.finditer(text):
    master, name, body = match.group(1), match.group(2).strip(), match.group(3)
    pins = {p.group(1): p.group(2).strip() for p in pin.finditer(body)}
    instances[name] = (master, pins, match.start(3), match.end(3))
    for pin_name, net in pins.items():
        loads[net].append((name, pin_name))

def next_flop(net):
    # Breadth first through buffers and inverters to the next scan input
    seen, queue, found = {net}, [net], []
    while queue:
        for name, pin_name in loads[queue.pop(0)]:
            master, pins = instances[name][:2]
            if master.startswith('SDFH') and pin_name == 'SI':
                found.append(name)
            elif re.match(r'(BUF|INV|HB|CKBUF|CKINV)', master) and pin_name == 'A' and pins.get('Y') not in seen:
                seen.add(pins['Y'])
                queue.append(pins['Y'])
    if len(found) > 1:
        sys.exit(f"bad_scan_chain: {len(found)} scan inputs follow net {net}")
    return found[0] if found else None

flops = []
flop = next_flop(f'scan_in[{chain}]')
while flop and len(flops) <= len(instances):
    flops.append(flop)
    flop = next_flop(instances[flop][1]['QN'])
if len(flops) < 2:
    sys.exit(f"bad_scan_chain: chain {chain} traced through {len(flops)} flops only")

middle = flops[len(flops) // 2]
start, end = instances[middle][2:]
body = re.sub(r'\.SI\([^()]*\)', ".SI(1'b1)", text[start:end], count=1)
if body == text[start:end]:
    sys.exit(f"bad_scan_chain: cannot rewrite the scan input of {middle}")
open(sys.argv[2], 'w').write(text[:start] + body + text[end:])
print(f"bad_scan_chain: chain {chain} traced through {len(flops)} flops, "
      f"scan input of flop {len(flops) // 2 + 1} ({middle}) tied high")
PY

log=$bad_build/bad_scan_chain.log
if SCAN_BUILD=$bad_build scripts/scan_shift.sh "$bad_netlist" > "$log" 2>&1; then
    cat "$log"
    echo "bad_scan_chain: the scan shift passed a netlist with chain $chain cut"
    exit 1
fi
grep -E '^(chain|SCAN)' "$log"
if ! grep -qE "^chain $chain .* FAIL" "$log" || (( $(grep -cE '^chain .* FAIL' "$log") != 1 )); then
    echo "bad_scan_chain: the scan shift failed, but not on chain $chain alone"
    exit 1
fi
echo "bad_scan_chain: the scan shift failed on the cut chain, as it must"
