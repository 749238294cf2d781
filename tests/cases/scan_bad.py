import json
import re
import sys
from pathlib import Path

# The scan inputs of two flops in different chains are swapped, so chains 0 and 1 cross: each
# keeps its head and takes the other's tail.
SWAPPED = [(0, 100), (1, 300)]  # chain, position from scan_in

netlist, chains, damaged = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
damaged.parent.mkdir(parents=True, exist_ok=True)
report = {chain["chain"]: chain["flops"] for chain in json.loads(chains.read_text())}
text = netlist.read_text()

places = []
for chain, position in SWAPPED:
    flop = report[chain][position]
    match = re.search(r"\\" + re.escape(flop) + r"\s+\([^;]*?\.SI\(([^)]*)\)", text)
    if match is None:
        sys.exit(f"flop {flop} of chain {chain} has no SI connection in {netlist}")
    places.append((match.start(1), match.end(1), match[1], flop))

(first_start, first_end, first_net, first_flop), (second_start, second_end, second_net, second_flop) = sorted(places)
text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
damaged.write_text(text)
print(f"scan inputs of {first_flop} and {second_flop} swapped in {damaged}")
