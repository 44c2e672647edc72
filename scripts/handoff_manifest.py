"""Manifest of the hand-off: each file with its size and SHA-256, the databases and views it was
built from with their dates, and the commit of the checkout.

Usage: handoff_manifest.py --out MANIFEST.txt [--source PATH ...] FILE ...
"""

import argparse
import hashlib
import os
import subprocess
import time


def digest(path):
    summer = hashlib.sha256()
    with open(path, "rb") as source:
        while block := source.read(1 << 22):
            summer.update(block)
    return summer.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout.rstrip("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", action="append", default=[], help="a database or view that the files come from")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD")
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    base = os.path.dirname(args.out)

    lines = ["Hand-off of Stord-XBAR, written by scripts/handoff_manifest.py (make handoff)", "",
             f"commit {commit}"]
    if changed:
        lines.append(f"The checkout differed from the commit in {len(changed)} tracked files:")
        lines += [f"  {path}" for path in sorted(changed)]
    else:
        lines.append("The checkout equalled the commit.")
    lines.append("")

    width = max(len(os.path.relpath(path, base)) for path in args.files)
    lines.append("Sources, with the time of their last change")
    for path in args.source:
        changed_at = time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(os.path.getmtime(path)))
        lines.append(f"  {digest(path)}  {os.path.getsize(path):>12}  {changed_at}  {path}")
    lines.append("")
    lines.append("Files")
    for path in sorted(args.files, key=lambda name: os.path.relpath(name, base)):
        lines.append(f"  {digest(path)}  {os.path.getsize(path):>12}  {os.path.relpath(path, base):<{width}}".rstrip())
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"handoff manifest: {len(args.files)} files from {len(args.source)} sources at commit {commit[:12]}"
          + (f", {len(changed)} tracked files changed" if changed else ""))


if __name__ == "__main__":
    main()
