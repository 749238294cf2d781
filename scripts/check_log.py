import re
import sys

# Messages from reading constraints that mean an object was not found
UNMATCHED = re.compile(r"\[(WARNING|ERROR) STA-\d+\].*(not found|matches nothing|no .* matched)", re.IGNORECASE)

log = open(sys.argv[1]).read().splitlines()
failures = [line for line in log if line.startswith("CHECK-FAIL")]
failures += [f"CHECK-FAIL constraint: {line}" for line in log if UNMATCHED.search(line)]
failures += [f"CHECK-FAIL {line}" for line in log if line.startswith(("Error", "[ERROR"))]
sessions = int(sys.argv[2])
if log.count("CHECK-DONE") != sessions:
    failures.append(f"CHECK-FAIL {log.count('CHECK-DONE')} of {sessions} check sessions ran to their end")

for line in failures:
    print(line)
print(f"flow checks: {len(failures)} failures")
sys.exit(1 if failures else 0)
