#!/usr/bin/env python3
"""Print one field of a design description (top, files, inc or resets) for make."""

import json
import sys


def main():
    path, field = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        design = json.load(handle)
    if field == "resets":
        resets = [design["reset"]] + design.get("more_resets", [])
        value = [reset["port"] for reset in resets if reset]
    else:
        value = design[field]
    if isinstance(value, list):
        print(" ".join(value))
    else:
        print(value)


if __name__ == "__main__":
    main()
