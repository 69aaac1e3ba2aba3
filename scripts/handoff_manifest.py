#!/usr/bin/env python3
import hashlib
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# Every expected file must be there and not empty, and the folders that hold
# them may hold nothing else, so that no file of an earlier hand-off remains.
def main():
    root = Path(sys.argv[1])
    expected = sorted(sys.argv[2:])
    faults = []
    rows = []
    for name in expected:
        path = root / name
        if not path.is_file():
            faults.append(f"{name} is missing")
        elif path.stat().st_size == 0:
            faults.append(f"{name} is empty")
        else:
            rows.append(f"{name}\t{path.stat().st_size}\t{digest(path)}")
    folders = {Path(name).parts[0] for name in expected if len(Path(name).parts) > 1}
    for folder in sorted(folders):
        for path in sorted((root / folder).rglob("*")):
            name = path.relative_to(root).as_posix()
            if path.is_file() and name not in expected:
                faults.append(f"{name} is not a hand-off file")
    for fault in faults:
        print(f"FAIL manifest: {fault}")
    if not expected:
        faults.append("no files expected")
    if faults:
        (root / "MANIFEST.tsv").unlink(missing_ok=True)
        print(f"{len(rows)} passed, {len(faults)} failed")
        sys.exit(1)
    (root / "MANIFEST.tsv").write_text("file\tbytes\tsha256\n" + "\n".join(rows) + "\n")
    print(f"{len(rows)} passed, 0 failed")


if __name__ == "__main__":
    main()
