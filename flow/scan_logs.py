"""Fails a flow stage whose logs show a constraint that matched nothing."""

import pathlib
import re
import sys

UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|no valid objects)")

log_dir = pathlib.Path(sys.argv[1])
stage = sys.argv[2]
logs = sorted(log_dir.glob(f"{stage}*.log"))
if not logs:
    sys.exit(f"no logs of stage {stage} in {log_dir}")

misses = []
for log in logs:
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
        if UNMATCHED.search(line):
            misses.append(f"{log.name}:{number}: {line.strip()}")

print(f"{len(logs)} logs of stage {stage} read, {len(misses)} constraints matched nothing")
for miss in misses:
    print(miss)
sys.exit(1 if misses else 0)
