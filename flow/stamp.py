#!/usr/bin/env python3
"""Rewrite a stamp only when the content of its inputs changes.

Make compares dates, so each stage depends on a stamp that holds the SHA-256
of its input files and of any --text words, and keeps its date while that
sum stays the same.
"""

import hashlib
import pathlib
import sys


def main(argv):
    if len(argv) < 2:
        sys.exit("usage: stamp.py STAMP [--text WORDS] FILE...")

    stamp = pathlib.Path(argv[0])
    digest = hashlib.sha256()
    args = argv[1:]

    while args:
        word = args.pop(0)
        if word == "--text":
            digest.update(b"text\0" + args.pop(0).encode() + b"\0")
            continue
        path = pathlib.Path(word)
        if not path.is_file():
            sys.exit(f"stamp.py: input {word} is missing")
        digest.update(word.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())

    line = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == line:
        return

    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)


if __name__ == "__main__":
    main(sys.argv[1:])
