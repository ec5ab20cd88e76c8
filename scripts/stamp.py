#!/usr/bin/env python3
# ============================================================================
# stamp.py: content hash of a flow stage's inputs
# ============================================================================
"""Write the SHA-256 of a stage's inputs to a stamp file.

The stamp is rewritten only when the hash changes, so make reruns a stage
when the content of its inputs changes and not when only their dates do.
Settings are taken from the named sections of the flow's configuration.

    stamp.py STAMP [--config FILE --sections NAME,..] [--text WORD] INPUT..
"""

import argparse
import hashlib
import re
import sys
from pathlib import Path


def config_sections(path, names):
    """Return the text of the named ruled sections of a Tcl settings file."""
    text = Path(path).read_text()
    parts = re.split(r"^# -{20,}\n# (.+)\n# -{20,}\n", text, flags=re.M)
    found = dict(zip(parts[1::2], parts[2::2]))
    missing = [name for name in names if name not in found]
    if missing:
        sys.exit(f"stamp.py: no section {', '.join(missing)} in {path}")
    return "".join(f"[{name}]\n{found[name]}" for name in names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--config")
    parser.add_argument("--sections", default="")
    parser.add_argument("--text", action="append", default=[])
    parser.add_argument("inputs", nargs="*")
    args = parser.parse_intermixed_args()

    lines = []
    if args.config:
        names = [name for name in args.sections.split(",") if name]
        settings = config_sections(args.config, names).encode()
        lines.append(f"{hashlib.sha256(settings).hexdigest()}  {args.config} [{args.sections}]")
    for word in args.text:
        lines.append(f"{hashlib.sha256(word.encode()).hexdigest()}  text {word}")
    for name in args.inputs:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: input {name} is missing")
        file_hash = hashlib.sha256()
        with path.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                file_hash.update(block)
        lines.append(f"{file_hash.hexdigest()}  {name}")
    body = "\n".join(lines) + "\n"

    stamp = Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == body:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(body)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
