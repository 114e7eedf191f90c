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
    """Return the exit code of an own check: 0 when it passed or its key is listed as open."""
    if not misses:
        return 0
    reason = own_rows().get(check)
    if reason is None:
        return 1
    out(f"OPEN {check}: listed in signoff/pending ({reason})")
    return 0


if __name__ == "__main__":
    import sys

    if len(sys.argv) != 3:
        sys.exit("usage: pending.py KEY MESSAGE")
    print(f"FAIL {sys.argv[1]}: {sys.argv[2]}")
    sys.exit(settle(sys.argv[1], [sys.argv[2]]))
