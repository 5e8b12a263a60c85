#!/usr/bin/env python3
"""Hand-off manifest"""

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


def commit():
    """The checkout's commit, marked when the working tree differs from it."""
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"handoff_manifest: no commit to name: {error}")
    return head + (" with uncommitted changes" if status.strip() else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="hand-off folder")
    parser.add_argument("--kit", required=True, help="which kit the views come from")
    parser.add_argument("kit_files", nargs="+", help="kit files whose sums identify it")
    args = parser.parse_args()

    # List the views
    names = sorted(name for name in os.listdir(args.folder) if name != "MANIFEST")
    if not names:
        sys.exit(f"handoff_manifest: {args.folder} holds no views")
    lines = ["# Pincer-CPR hand-off views, written by scripts/handoff_manifest.py",
             f"commit {commit()}",
             f"kit {args.kit}"]
    for path in args.kit_files:
        lines.append(f"kit_file {os.path.basename(path)} {sha256(path)}")
    lines.append("")
    lines.append(f"{'file':<28} {'bytes':>12}  sha256")
    for name in names:
        path = os.path.join(args.folder, name)
        lines.append(f"{name:<28} {os.path.getsize(path):>12}  {sha256(path)}")
        print(f"handoff_manifest: {name}")

    # Write it beside them
    with open(os.path.join(args.folder, "MANIFEST"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: wrote {args.folder}/MANIFEST with {len(names)} files")


if __name__ == "__main__":
    main()
