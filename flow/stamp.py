#!/usr/bin/env python3
# Content stamp of a flow stage

import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 3:
        print("usage: stamp.py STAMP INPUT... [NAME=VALUE...]")
        return 2
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    for item in sys.argv[2:]:
        path = Path(item)
        if "=" in item and not path.exists():
            digest.update(f"value {item}\n".encode())
            continue
        if not path.is_file():
            print(f"stamp {stamp.stem}: input {item} is missing")
            return 1
        digest.update(f"file {item}\n".encode())
        with path.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    value = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == value:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    print(f"stamp {stamp.stem}: inputs changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
