#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys

# The Makefile takes every rtl/*.sv and eco/*.patch, so an untracked file there is built as well.
BUILT_BY_WILDCARD = ["rtl", "eco"]
CLEAN = "clean (every tracked file as committed, no untracked file in rtl/ or eco/)"
NOT_CLEAN = "NOT CLEAN, so the views are not those of this commit"
CHANGES = {"M": "modified", "A": "added", "D": "deleted", "R": "renamed", "C": "copied", "T": "type changed",
           "U": "unmerged", "?": "untracked"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    try:
        return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"handoff_manifest: git {' '.join(words)} failed, so the checkout can't be judged: {error}")


# First line the commit, then one line per changed path in git's short status form
def checkout():
    lines = [git("rev-parse", "HEAD").strip()]
    lines += git("status", "--porcelain", "--untracked-files=no").splitlines()
    lines += ["?? " + path for path in git("ls-files", "--others", "--exclude-standard", "--",
                                           *BUILT_BY_WILDCARD).splitlines()]
    return lines


def read_snapshot(path):
    if not os.path.isfile(path):
        sys.exit(f"handoff_manifest: no snapshot {path} from the start of make handoff")
    with open(path) as stream:
        return stream.read().splitlines()


# SNAPSHOT
def snapshot(args):
    with open(args.file, "w") as stream:
        stream.write("\n".join(checkout()) + "\n")


# WRITE
def write(args):
    spefs = [os.path.join(args.parasitics, name) for name in ("SS.spef", "FF.spef")]
    for path in [args.database] + spefs + [os.path.join(args.folder, name) for name in args.files]:
        if not os.path.isfile(path):
            sys.exit(f"handoff_manifest: no file {path}")

    start = read_snapshot(args.start)
    end = checkout()
    commit, changes = end[0], end[1:]
    clean = not changes and start == end
    state = [f"checkout  {CLEAN if clean else NOT_CLEAN}"]
    for line in changes:
        code = line[:2].strip()[:1]
        state.append(f"          {CHANGES.get(code, code):12}  {line[3:]}")
    if start != end:
        state.append(f"          the checkout changed while make handoff ran, it began at commit {start[0]}"
                     f" with {len(start) - 1} changed path(s)")

    lines = [
        "dpd_adapter hand-off views",
        "written by make handoff (scripts/handoff_manifest.py), copied to views/ by make handoff-views when clean",
        "",
        f"run       {args.run}",
        f"commit    {commit}",
        *state,
        f"database  {args.database}",
        f"          sha256 {sha256(args.database)}",
        f"spef      {os.path.normpath(args.parasitics)}, extracted by signoff run --only parasitics",
        "",
        f"{'sha256':64}  {'bytes':>10}  {'kept in':8}  file",
    ]
    for name in args.files:
        path = os.path.join(args.folder, name)
        place = "views/" if name in args.committed.split() else "build"
        lines.append(f"{sha256(path)}  {os.path.getsize(path):10}  {place:8}  {name}")
    with open(os.path.join(args.folder, "MANIFEST"), "w") as stream:
        stream.write("\n".join(lines) + "\n")

    if not clean:
        print(f"handoff_manifest: checkout of {commit} not clean, so make handoff-views will refuse this manifest",
              file=sys.stderr)


# CHECK
def check(args):
    manifest = os.path.join(args.folder, "MANIFEST")
    if not os.path.isfile(manifest):
        sys.exit(f"handoff_manifest: no manifest {manifest}")
    with open(manifest) as stream:
        text = stream.read()

    commit = re.search(r"^commit    ([0-9a-f]{40})$", text, re.MULTILINE)
    state = re.search(r"^checkout  (.*)$", text, re.MULTILINE)
    if not commit or not state or state.group(1) != CLEAN:
        said = re.search(r"^commit .*?(?=^database )", text, re.MULTILINE | re.DOTALL)
        sys.exit(f"handoff_manifest: refused {manifest}, its build was not from a clean commit:\n"
                 + (said.group(0).rstrip() if said else "(no commit or checkout line)")
                 + "\nA committed manifest must come from make handoff on a clean checkout of a commit.")

    rows = re.findall(r"^([0-9a-f]{64})\s+\d+\s+\S+\s+(\S+)$", text, re.MULTILINE)
    listed = {name: digest for digest, name in rows}
    for name in args.files:
        path = os.path.join(args.folder, name)
        if name not in listed:
            sys.exit(f"handoff_manifest: refused {manifest}, it does not list {name}")
        if not os.path.isfile(path) or sha256(path) != listed[name]:
            sys.exit(f"handoff_manifest: refused {manifest}, {path} is not the file it lists")
    print(f"handoff_manifest: {manifest} names clean commit {commit.group(1)}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    start = commands.add_parser("snapshot", help="record the commit and its changes at the start of make handoff")
    start.add_argument("file")
    start.set_defaults(action=snapshot)

    manifest = commands.add_parser("write", help="write MANIFEST into the folder")
    manifest.add_argument("--run", required=True)
    manifest.add_argument("--database", required=True)
    manifest.add_argument("--parasitics", required=True, help="the folder of SS.spef and FF.spef that built the views")
    manifest.add_argument("--start", required=True, help="the snapshot from the start of make handoff")
    manifest.add_argument("--committed", default="", help="names of the files kept in views/, in one word list")
    manifest.add_argument("folder")
    manifest.add_argument("files", nargs="+")
    manifest.set_defaults(action=write)

    verify = commands.add_parser("check", help="fail unless MANIFEST names a clean commit and lists these files")
    verify.add_argument("folder")
    verify.add_argument("files", nargs="+")
    verify.set_defaults(action=check)

    args = parser.parse_args()
    args.action(args)


main()
