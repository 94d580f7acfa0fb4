#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# stamp.py    content hash of a flow stage's inputs
# ---------------------------------------------------------------------------
"""Write the SHA-256 of the named files and values to a stamp file.

The stamp is rewritten only when the hash changes, so make sees a new date on
it exactly when the content of a stage's inputs has changed.
"""

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--values", nargs="*", default=[])
    options = parser.parse_args()

    digest = hashlib.sha256()
    for value in options.values:
        digest.update(b"value\0" + value.encode() + b"\0")
    # Names count from the project's root, so that a checkout elsewhere
    # gives the same stamps.
    for path in sorted(set(options.files)):
        digest.update(b"file\0" + os.path.relpath(path).encode() + b"\0")
        if not os.path.isfile(path):
            sys.exit(f"stamp.py: missing input {path}")
        with open(path, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    text = digest.hexdigest() + "\n"

    if os.path.isfile(options.stamp):
        with open(options.stamp) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(options.stamp) or ".", exist_ok=True)
    with open(options.stamp, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
