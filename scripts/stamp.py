#!/usr/bin/env python3
"""Write the digest of a stage's inputs, and leave the file alone while it stays the same.

Usage: stamp.py OUT.sha FILE.. [-- SETTING..]
"""
import hashlib
import sys
from pathlib import Path


def main():
    out, *words = sys.argv[1:]
    files, settings = words, []
    if "--" in words:
        cut = words.index("--")
        files, settings = words[:cut], words[cut + 1:]
    lines = []
    for name in files:
        lines.append(f"{hashlib.sha256(Path(name).read_bytes()).hexdigest()}  {name}")
    for text in settings:
        lines.append(f"{hashlib.sha256(text.encode()).hexdigest()}  ={text}")
    text = "\n".join(lines) + "\n"
    path = Path(out)
    if not path.exists() or path.read_text() != text:
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)


if __name__ == "__main__":
    main()
