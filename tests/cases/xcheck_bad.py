import shutil
import sys
from pathlib import Path

# The fabric reset no longer clears the slave's error flag, so ahb_resp stays unknown after reset.
FILE = "gfpm_ahb.sv"
REMOVED = """      answer_valid <= 1'b0;
      error_response <= 1'b0;
"""
KEPT = """      answer_valid <= 1'b0;
"""

copy = Path(sys.argv[1])
if copy.exists():
    shutil.rmtree(copy)
shutil.copytree("rtl", copy)
text = (copy / FILE).read_text()
if text.count(REMOVED) != 1:
    sys.exit(f"the reset of error_response is not found once in rtl/{FILE}")
(copy / FILE).write_text(text.replace(REMOVED, KEPT))
print(f"{copy}/{FILE}: reset of error_response removed")
