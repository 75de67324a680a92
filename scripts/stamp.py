#!/usr/bin/env python3
# ------------------------------------------------------------------
# stamp.py  Content hash stamp of a build stage's inputs
# ------------------------------------------------------------------
"""Write the SHA-256 of each input file and setting into STAMP.

The stamp is rewritten only when its text changes, so make redoes a stage
that depends on it when the content of an input changes, and never for a
new date alone.

    stamp.py STAMP FILE.. [-- NAME=VALUE..]
"""

import hashlib
import sys
from pathlib import Path


def digest(path):
    target = Path(path)
    if target.is_dir():
        hasher = hashlib.sha256()
        for item in sorted(p for p in target.rglob("*") if p.is_file()):
            hasher.update(str(item.relative_to(target)).encode())
            hasher.update(item.read_bytes())
        return hasher.hexdigest()
    if not target.exists():
        return "missing"
    return hashlib.sha256(target.read_bytes()).hexdigest()


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    stamp = Path(argv[1])
    words = argv[2:]
    files = words[: words.index("--")] if "--" in words else words
    settings = words[words.index("--") + 1 :] if "--" in words else []

    lines = [f"{digest(name)}  {name}" for name in files]
    lines += [f"setting  {word}" for word in settings]
    text = "\n".join(lines) + "\n"

    if stamp.exists() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main(sys.argv)
