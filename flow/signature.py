#!/usr/bin/env python3
import hashlib
import pathlib
import sys


def main():
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.md5()
    for name in sys.argv[2:]:
        path = pathlib.Path(name)
        digest.update(name.encode())
        digest.update(path.read_bytes() if path.is_file() else b"missing")
    text = digest.hexdigest() + "\n"
    if not stamp.is_file() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)


if __name__ == "__main__":
    main()
