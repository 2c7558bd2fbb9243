#!/usr/bin/env python3
"""Write a content stamp of a stage's inputs, touching it only when the content changes."""

import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("files", nargs="*", type=pathlib.Path)
    parser.add_argument("--text", action="append", default=[],
                        help="a setting that the stage depends on, as NAME=VALUE")
    args = parser.parse_args()

    # Files of the build folder are named from its root, so that the same
    # folder reached by another path keeps its stamps.
    build_root = args.stamp.resolve().parent.parent
    lines = [f"text {text}" for text in args.text]
    for path in args.files:
        if not path.is_file():
            print(f"stamp: input {path} is missing", file=sys.stderr)
            return 1
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        resolved = path.resolve()
        name = f"$BUILD/{resolved.relative_to(build_root)}" if resolved.is_relative_to(build_root) else path
        lines.append(f"file {name} {digest}")
    content = "\n".join(lines) + "\n"

    if args.stamp.is_file() and args.stamp.read_text() == content:
        return 0
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(content)
    print(f"stamp: {args.stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
