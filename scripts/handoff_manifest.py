#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--parasitics", required=True, help="the folder of SS.spef and FF.spef that built the views")
    parser.add_argument("--committed", default="", help="names of the files kept in views/, in one word list")
    parser.add_argument("folder")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    spefs = [os.path.join(args.parasitics, name) for name in ("SS.spef", "FF.spef")]
    for path in [args.database] + spefs + [os.path.join(args.folder, name) for name in args.files]:
        if not os.path.isfile(path):
            sys.exit(f"handoff_manifest: no file {path}")
    commit = git("rev-parse", "HEAD")
    if git("status", "--porcelain", "--untracked-files=no"):
        commit += " with local changes"

    lines = [
        "dpd_adapter hand-off views",
        "written by scripts/handoff_manifest.py (make handoff); make handoff-views copies it to views/",
        "",
        f"run       {args.run}",
        f"commit    {commit}",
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


main()
