#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess


def git(source, *words):
    run = subprocess.run(["git", "-C", source, *words], capture_output=True, text=True)
    return run.stdout.strip() if run.returncode == 0 else None


# The commit is that of the source folder's own repository, with -dirty for
# changes to tracked or new files. A folder outside a repository gives unknown.
def source_commit(source):
    top = git(source, "rev-parse", "--show-toplevel")
    if top is None or os.path.realpath(top) != os.path.realpath(source):
        return "unknown"
    commit = git(source, "rev-parse", "HEAD")
    if commit is None:
        return "unknown"
    status = git(source, "status", "--porcelain")
    return commit + ("-dirty" if status else "") if status is not None else "unknown"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as view:
        for block in iter(lambda: view.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="source folder the views were built from")
    parser.add_argument("--root", required=True, help="hand-off folder")
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    commit = source_commit(args.source)
    if commit == "unknown":
        print(f"# {os.path.realpath(args.source)} is not the top of a git repository, so the commit is unknown")
    print(f"# {'path':<44} {'bytes':>11}  {'sha256':<64}  commit")
    for view in sorted(set(args.views)):
        name = os.path.relpath(view, args.root)
        print(f"{name:<46} {os.path.getsize(view):>11}  {sha256(view)}  {commit}")


if __name__ == "__main__":
    main()
