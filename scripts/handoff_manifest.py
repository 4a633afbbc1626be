#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def git(*arguments):
    done = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    if done.returncode:
        raise SystemExit(f"HANDOFF MANIFEST FAIL: git {' '.join(arguments)}: {done.stderr.strip()}")
    return done.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="List the hand-off views with their sizes, hashes and commit")
    parser.add_argument("--out", required=True, help="manifest to write, in the hand-off folder")
    parser.add_argument("files", nargs="+", help="views in the hand-off folder")
    args = parser.parse_args()

    # Name the commit
    # Any change to a tracked file, and any file that is neither tracked nor
    # ignored, marks the tree dirty, because the views may rest on it.
    commit = git("rev-parse", "HEAD").strip()
    if git("status", "--porcelain", "--untracked-files=normal").strip():
        commit += "-dirty"
    print(f"commit {commit}", flush=True)

    # Hash every view
    folder = os.path.dirname(os.path.abspath(args.out))
    rows = []
    for path in sorted(args.files):
        if not os.path.isfile(path):
            print(f"HANDOFF MANIFEST FAIL: {path} is missing")
            return 1
        if os.path.dirname(os.path.abspath(path)) != folder:
            print(f"HANDOFF MANIFEST FAIL: {path} lies outside {folder}")
            return 1
        size = os.path.getsize(path)
        rows.append((os.path.basename(path), size, sha256(path)))
        print(f"{rows[-1][0]:<40} {size:>12} bytes", flush=True)

    # Write the manifest
    with open(args.out + ".tmp", "w") as manifest:
        manifest.write("file\tbytes\tsha256\tcommit\n")
        for name, size, digest in rows:
            manifest.write(f"{name}\t{size}\t{digest}\t{commit}\n")
    os.replace(args.out + ".tmp", args.out)
    print(f"{len(rows)} views, {sum(row[1] for row in rows)} bytes, listed in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
