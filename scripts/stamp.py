#!/usr/bin/env python3
"""Digest of a stage's input files and settings, rewritten only when it changes, so that make
redoes the stage on a change of content rather than of dates."""
import hashlib
import os
import pathlib
import sys


def main(argv):
    if len(argv) < 2:
        sys.exit("usage: stamp.py OUTPUT [NAME=VALUE ...] [--] FILE ...")
    output = pathlib.Path(argv[1])
    settings, files, in_files = [], [], False
    for word in argv[2:]:
        if word == "--":
            in_files = True
        elif not in_files and "=" in word and not pathlib.Path(word).exists():
            settings.append(word)
        else:
            files.append(word)

    lines = [f"setting {word}" for word in settings]
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: missing input {name}")
        # a file of the build is named from the stamp's folder, so that a build can be moved whole
        shown = os.path.relpath(path, output.parent) if path.is_absolute() else name
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {shown}")
    text = "\n".join(lines) + "\n"

    if not output.exists() or output.read_text() != text:
        output.parent.mkdir(parents=True, exist_ok=True)
        output.write_text(text)


if __name__ == "__main__":
    main(sys.argv)
