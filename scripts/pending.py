"""Rows of signoff/pending, and the verdict of a measured figure against them.

A figure that misses its bound is OPEN when its row is listed and FAIL when
not; a listed row whose figure is met is FAIL too, so that the list stays
true."""
from pathlib import Path

PENDING = Path("signoff/pending")


def pending_keys(path=PENDING):
    keys = set()
    path = Path(path)
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def verdict(met, key, keys):
    """Return (word, failed, note) for a figure that is met or not."""
    listed = key in keys
    if met and listed:
        return "FAIL", True, f", met: remove the row {key}"
    if met:
        return "PASS", False, ""
    if listed:
        return "OPEN", False, f", listed as {key}"
    return "FAIL", True, f", and no row {key} in the pending list"
