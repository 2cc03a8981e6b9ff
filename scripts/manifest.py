#!/usr/bin/env python3
"""Hand-off manifest: write one for a folder, or check a folder against its own."""

import argparse
import datetime
import hashlib
import os
import subprocess
import sys

NAME = "manifest.tsv"
COLUMNS = ["file", "bytes", "sha256", "origin"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


def listed_files(folder):
    return sorted(name for name in os.listdir(folder) if name != NAME and os.path.isfile(os.path.join(folder, name)))


def write(args):
    origins = {}
    for item in args.origin:
        name, _, text = item.partition("=")
        if not text:
            sys.exit(f"manifest: --origin {item} has no text after '='")
        origins[name] = text
    names = listed_files(args.folder)
    missing = sorted(set(origins) - set(names))
    unexplained = sorted(set(names) - set(origins))
    if missing or unexplained:
        for name in missing:
            print(f"manifest: FAIL {args.folder}/{name} is missing")
        for name in unexplained:
            print(f"manifest: FAIL {args.folder}/{name} has no origin")
        sys.exit(1)

    # Record the commit and whether the work tree held changes, since a dirty tree means the
    # files can't be made again from the commit alone.
    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain").splitlines()
    tree = "clean" if not changes else f"modified, {len(changes)} paths: " + ", ".join(
        line[3:] for line in changes[:5])
    made = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")

    lines = [f"# hand-off of {os.path.basename(os.path.normpath(args.folder))}",
             f"# commit {commit}",
             f"# tree {tree}",
             f"# run {args.run}, {made}"]
    for source in args.source:
        lines.append(f"# source {source} sha256 {sha256(source)}")
    lines.append("\t".join(COLUMNS))
    for name in names:
        path = os.path.join(args.folder, name)
        lines.append("\t".join([name, str(os.path.getsize(path)), sha256(path), origins[name]]))
    with open(os.path.join(args.folder, NAME), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"manifest: wrote {args.folder}/{NAME}, {len(names)} files, commit {commit[:7]}, tree {tree}")


def check(args):
    path = os.path.join(args.folder, NAME)
    if not os.path.isfile(path):
        sys.exit(f"manifest: FAIL no {path}")
    faults = []
    header = {}
    rows = {}
    with open(path) as stream:
        for number, line in enumerate(stream.read().splitlines(), 1):
            if line.startswith("# "):
                key, _, value = line[2:].partition(" ")
                header.setdefault(key, value)
                continue
            fields = line.split("\t")
            if fields == COLUMNS:
                continue
            if len(fields) != 4 or not fields[1].isdigit() or len(fields[2]) != 64:
                faults.append(f"unparsed line {number}: {line[:80]}")
                continue
            rows[fields[0]] = (int(fields[1]), fields[2])
    for key in ("commit", "tree", "run"):
        if key not in header:
            faults.append(f"no {key} line")

    # Every file in the folder must be listed, with its size and checksum.
    names = listed_files(args.folder)
    for name in sorted(set(rows) - set(names)):
        faults.append(f"{name} is listed but missing")
    for name in sorted(set(names) - set(rows)):
        faults.append(f"{name} is not listed")
    for name in sorted(set(rows) & set(names)):
        size, digest = rows[name]
        actual = os.path.getsize(os.path.join(args.folder, name))
        if actual != size:
            faults.append(f"{name} has {actual} bytes, the manifest {size}")
        elif sha256(os.path.join(args.folder, name)) != digest:
            faults.append(f"{name}: sha256 differs from the manifest")
    for fault in faults:
        print(f"manifest: FAIL {args.folder}: {fault}")
    if faults:
        sys.exit(1)
    print(f"manifest: {args.folder} matches its manifest, {len(rows)} files, "
          f"commit {header['commit'][:7]}, tree {header['tree']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("folder")
    writer.add_argument("--run", required=True, help="the command that made the files")
    writer.add_argument("--source", action="append", default=[], help="a database that the files come from")
    writer.add_argument("--origin", action="append", default=[], help="FILE=how it was made")
    writer.set_defaults(action=write)
    checker = commands.add_parser("check")
    checker.add_argument("folder")
    checker.set_defaults(action=check)
    args = parser.parse_args()
    args.action(args)


if __name__ == "__main__":
    main()
