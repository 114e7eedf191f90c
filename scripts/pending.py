"""Rows of signoff/pending that belong to the project's own checks (keys without a colon)."""
import os
from pathlib import Path

# A self-test names an empty list here, so that a listed miss never hides its bad case
PENDING = Path(os.environ.get("PENDING_FILE") or Path(__file__).resolve().parent.parent / "signoff" / "pending")


def own_rows(path=PENDING):
    rows = {}
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key, _, reason = text.partition(" ")
        if ":" not in key:
            rows[key] = reason.strip()
    return rows


def settle(check, misses, out=print):
    """Return the exit code of an own check: 0 when every miss is listed under its own key.

    A miss is a message, judged under the key CHECK, or a pair (KEY, message), so that each figure of a
    script is excused only by the row of its own figure."""
    rows = own_rows()
    status = 0
    for miss in misses:
        key, message = miss if isinstance(miss, tuple) else (check, miss)
        reason = rows.get(key)
        if reason is None:
            out(f"FAIL {key}: {message} (not listed in signoff/pending)")
            status = 1
        else:
            out(f"OPEN {key}: {message} (listed in signoff/pending: {reason})")
    return status


if __name__ == "__main__":
    import sys

    if len(sys.argv) != 3:
        sys.exit("usage: pending.py KEY MESSAGE")
    print(f"FAIL {sys.argv[1]}: {sys.argv[2]}")
    sys.exit(settle(sys.argv[1], [sys.argv[2]]))
