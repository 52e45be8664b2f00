#!/usr/bin/env python3
"""Render the reStructuredText documents and report every warning or error."""

import argparse
import os
import sys
from pathlib import Path

from docutils.core import publish_string
from docutils.readers.standalone import Reader

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_FOLDERS = ["doc", "runs"]
WARNING = 2

# Docutils neither prints nor halts on a message here. Its reporter hands each
# one to an observer, attached as soon as the document exists, and exceptions
# are let through so that a crash fails the file.
SETTINGS = {
    "report_level": 5,
    "halt_level": 5,
    "traceback": True,
    "_disable_config": True,
    "input_encoding": "utf-8",
    "output_encoding": "unicode",
}


class CollectingReader(Reader):
    def __init__(self, messages):
        super().__init__()
        self.messages = messages

    def new_document(self):
        document = super().new_document()
        document.reporter.attach_observer(self.messages.append)
        return document


def problems_of(path):
    try:
        text = path.read_text(encoding="utf-8")
    except (OSError, UnicodeDecodeError) as error:
        return [f"{path}:?: cannot be read ({error})"]

    messages = []
    try:
        publish_string(text, source_path=str(path), reader=CollectingReader(messages),
                       writer_name="html5", settings_overrides=SETTINGS)
    except Exception as error:
        return [f"{path}:?: rendering stopped ({type(error).__name__}: {error})"]

    problems = []
    for message in messages:
        if message["level"] < WARNING:
            continue
        summary = message.children[0].astext() if message.children else message.astext()
        source = message.get("source") or path
        line = message.get("line") or "?"
        problems.append(f"{source}:{line}: {message['type']}: {' '.join(summary.split())}")
    return problems


def documents(names):
    found = []
    for name in names:
        path = Path(name)
        if path.is_dir():
            found += sorted(path.rglob("*.rst"))
        else:
            found.append(path)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", nargs="*", help="files or folders (default: doc/ and runs/)")
    args = parser.parse_args()

    names = args.paths or [os.path.relpath(ROOT / folder) for folder in DEFAULT_FOLDERS]
    paths = documents(names)
    if not paths:
        print(f"FAIL no .rst file found in {' '.join(names)}")
        return 1

    failed = 0
    for path in paths:
        problems = problems_of(path)
        for problem in problems:
            print(problem)
        if problems:
            failed += 1
            print(f"FAIL {path}, {len(problems)} found")
        else:
            print(f"PASS {path}")

    print(f"{len(paths)} documents, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
