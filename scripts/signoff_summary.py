#!/usr/bin/env python3
# Sign-off summary
# Run: signoff_summary.py SIGNOFF_LOG OWN_CHECK_STATUS PENDING
import re
import sys


def fail(message):
    print(f"SUMMARY FAIL {message}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: signoff_summary.py SIGNOFF_LOG OWN_CHECK_STATUS PENDING")
log_path, status_path, pending_path = sys.argv[1:]

# Read the verdict, the last line that names one
verdict = None
try:
    with open(log_path) as log:
        for line in log:
            match = re.match(r"^(SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b.*)$", line.rstrip())
            if match:
                verdict = match.group(1)
except OSError as error:
    fail(f"cannot read the sign-off log: {error}")
if verdict is None:
    fail(f"no verdict line in {log_path}")

# Read the own checks
checks = []
try:
    with open(status_path) as status:
        for number, line in enumerate(status, 1):
            fields = line.split()
            if len(fields) != 3 or not fields[1].isdigit() or not fields[2].isdigit():
                fail(f"{status_path} line {number} is not 'check status seconds': {line.rstrip()}")
            checks.append((fields[0], int(fields[1]), int(fields[2])))
except OSError as error:
    fail(f"cannot read the own-check status: {error}")
if not checks:
    fail(f"no own check in {status_path}")

# Read the keys of the pending rows
pending = {}
try:
    with open(pending_path) as rows:
        for line in rows:
            if line.strip() and not line.startswith("#"):
                key, _, reason = line.strip().partition(" ")
                pending[key] = reason.strip()
except OSError as error:
    fail(f"cannot read the pending list: {error}")

# Print the table
print(f"summary: sign-off: {verdict}")
print(f"summary: {'own check':24s} {'result':8s} time")
unlisted = []
open_checks = []
for name, status, seconds in checks:
    if status == 0:
        result = "pass"
    elif name in pending:
        result = "open"
        open_checks.append(name)
    else:
        result = "FAIL"
        unlisted.append(name)
    print(f"summary: {name:24s} {result:8s} {seconds} s")
for name in open_checks:
    print(f"summary: {name} is listed in {pending_path}: {pending[name]}")

if unlisted:
    fail(f"{len(unlisted)} own checks failed that signoff/pending does not list: {' '.join(unlisted)}")
if not verdict.startswith("SIGNOFF PASS"):
    fail(f"the sign-off verdict is {verdict}")
if open_checks:
    print(f"SUMMARY OPEN {verdict}, {len(open_checks)} of {len(checks)} own checks open: {' '.join(open_checks)}")
else:
    print(f"SUMMARY PASS {verdict}, {len(checks)} own checks passed")
