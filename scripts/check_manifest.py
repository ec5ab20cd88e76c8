#!/usr/bin/env python3
# ============================================================================
# check_manifest.py: rebuilt hand-off views against a release's manifest
# ============================================================================

import argparse
import hashlib
import re
import sys
from pathlib import Path

ENTRY = re.compile(r"^([0-9a-f]{64})\s+(\d+)\s+(\S+)$")


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_manifest(path):
    entries = {}
    table = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip() or line.startswith(("commit ", "folder ")):
            continue
        if line.split() == ["sha256", "bytes", "file"]:
            table = True
            continue
        match = ENTRY.match(line)
        if not table or not match:
            sys.exit(f"check_manifest.py: {path} line {number} not understood: {line}")
        entries[match.group(3)] = (match.group(1), int(match.group(2)))
    if not entries:
        sys.exit(f"check_manifest.py: {path} lists no view")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--manifest", required=True, type=Path)
    parser.add_argument("--views", required=True, type=Path, help="folder of the rebuilt views")
    args = parser.parse_args()

    entries = read_manifest(args.manifest)
    failed = 0
    for name, (digest, size) in entries.items():
        view = args.views / name
        if not view.is_file():
            print(f"check_manifest.py: FAIL {name} missing from {args.views}")
            failed += 1
            continue
        built = sha256(view)
        state = "equal" if built == digest and view.stat().st_size == size else "FAIL differs"
        print(f"check_manifest.py: {state:<12} {name:<20} {built[:16]}  manifest {digest[:16]}")
        failed += state != "equal"
    if failed:
        sys.exit(f"check_manifest.py: FAIL {failed} of {len(entries)} views differ from {args.manifest}")
    print(f"check_manifest.py: {len(entries)} of {len(entries)} views equal {args.manifest}")


if __name__ == "__main__":
    main()
