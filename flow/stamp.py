#!/usr/bin/env python3
"""Writes a digest of the given files' contents and settings, touching the file only when it changes."""
import hashlib
import sys
from pathlib import Path


def main():
    target = Path(sys.argv[1])
    args = sys.argv[2:]
    files, settings = (args[:args.index("--")], args[args.index("--") + 1:]) if "--" in args else (args, [])
    lines = []
    for name in files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    lines += [f"setting {value}" for value in settings]
    text = "\n".join(lines) + "\n"
    if not target.exists() or target.read_text() != text:
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)


if __name__ == "__main__":
    main()
