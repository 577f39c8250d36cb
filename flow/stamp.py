#!/usr/bin/env python3
import hashlib
import os
import sys


# The command text comes in STAMP_TEXT, so a changed option redoes the stage.
def digest(paths):
    total = hashlib.sha256(os.environ.get("STAMP_TEXT", "").encode())
    for path in paths:
        total.update(path.encode() + b"\0")
        file_hash = hashlib.sha256()
        try:
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    file_hash.update(block)
        except FileNotFoundError:
            file_hash.update(b"missing")
        total.update(file_hash.digest())
    return total.hexdigest()


def main():
    action, stamp, paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    value = digest(paths)
    if action == "check":
        try:
            with open(stamp) as handle:
                return 0 if handle.read().strip() == value else 1
        except FileNotFoundError:
            return 1
    if action == "save":
        with open(stamp, "w") as handle:
            handle.write(value + "\n")
        return 0
    print(f"stamp.py: unknown action {action}", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main())
