#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SKIPPED = {".git", "build"}


def digests():
    found = {}
    for directory, folders, files in os.walk(ROOT):
        here = pathlib.Path(directory)
        if here == ROOT:
            folders[:] = [name for name in folders if name not in SKIPPED]
        for name in files:
            path = here / name
            relative = path.relative_to(ROOT).as_posix()
            if relative in SKIPPED:
                continue
            if path.is_symlink():
                found[relative] = "link " + os.readlink(path)
                continue
            digest = hashlib.sha256()
            with open(path, "rb") as stream:
                for block in iter(lambda: stream.read(1 << 20), b""):
                    digest.update(block)
            found[relative] = digest.hexdigest()
    return found


def main():
    parser = argparse.ArgumentParser(
        description="Snapshot the checkout outside build/, or compare it with a snapshot and fail on any change")
    parser.add_argument("action", choices=("snapshot", "compare"))
    parser.add_argument("snapshot", type=pathlib.Path)
    parser.add_argument("--allow", action="append", default=[], metavar="PATH",
                        help="a record that the run writes on purpose, relative to the checkout")
    args = parser.parse_args()

    if args.action == "snapshot":
        args.snapshot.parent.mkdir(parents=True, exist_ok=True)
        args.snapshot.write_text(json.dumps(digests(), indent=0, sort_keys=True) + "\n")
        return 0
    if not args.snapshot.is_file():
        print(f"checkout files: no snapshot {args.snapshot}, so nothing can be compared", file=sys.stderr)
        return 1
    before = json.loads(args.snapshot.read_text())
    after = digests()
    allowed = set(args.allow)
    problems = []
    for path in sorted(set(before) | set(after)):
        if path in allowed or before.get(path) == after.get(path):
            continue
        kind = "added" if path not in before else "removed" if path not in after else "changed"
        problems.append(f"{kind}: {path!r}")
    if problems:
        print(f"checkout files: FAIL, {len(problems)} {'file' if len(problems) == 1 else 'files'} outside build/"
              " added, changed or removed by the run:")
        for problem in problems:
            print(f"  {problem}")
        return 1
    print(f"checkout files: PASS, {len(after)} files outside build/ as before the run"
          f" (allowed to change: {', '.join(sorted(allowed)) or 'none'})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
