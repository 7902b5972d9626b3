# ------------------------------------------------------------------
# pending.py   Rows of the project's pending list for its own checks
# ------------------------------------------------------------------
# A row is a key and its reason, apart by two or more spaces, as the
# sign-off's own rows are. A check whose target is missed reports the
# miss as listed, not passed, where a row holds its key, and fails where
# a row holds its key but nothing misses. Comment lines start with '#'.

import re
import sys


def read(path):
    """Rows of the list by key. A line that is neither a comment, blank nor
    a row ends the check: an unread list is never an empty one."""
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL pending list {path} could not be read: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        found = re.match(r"(\S+)\s{2,}(\S.*)$", line)
        if not found:
            sys.exit(f"FAIL pending list {path} line {number} is not a row: {line!r}")
        rows[found.group(1)] = found.group(2)
    return rows


def judge(check, rows, key, ok, text):
    """Reports one item: PASS, LISTED (missed with a row), or FAIL."""
    reason = rows.get(key)
    if ok and reason is None:
        check(True, text)
    elif ok:
        check(False, f"{text}, but {key} is still listed as a miss: remove its row")
    elif reason is not None:
        print(f"LISTED {text} ({key}: {reason})")
    else:
        check(False, text)
