import json
import sys
from pathlib import Path

# Flops 100 and 101 of chain 3 trade places in the report, while the database keeps its order.
CHAIN = 3
POSITION = 100

report, damaged = Path(sys.argv[1]), Path(sys.argv[2])
chains = json.loads(report.read_text())
flops = next(entry for entry in chains if entry["chain"] == CHAIN)["flops"]
flops[POSITION], flops[POSITION + 1] = flops[POSITION + 1], flops[POSITION]
damaged.parent.mkdir(parents=True, exist_ok=True)
damaged.write_text(json.dumps(chains, indent=1))
print(f"flops {POSITION} and {POSITION + 1} of chain {CHAIN} swapped in {damaged}")
