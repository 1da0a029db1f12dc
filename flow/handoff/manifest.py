"""Manifest of the hand-off views: the commit they were built from, whether the work tree had
changes, and each file's SHA-256 and size."""
import hashlib
import os
import subprocess
import sys


def main():
    out_file, *files = sys.argv[1:]
    if not files:
        sys.exit("manifest: no files")
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True, check=True).stdout
    lines = ["# xbar hand-off views, written by flow/handoff/manifest.py",
             f"commit {commit}",
             f"tree {'dirty' if status.strip() else 'clean'}",
             "# sha256 bytes file"]
    for path in files:
        digest = hashlib.sha256()
        with open(path, "rb") as view:
            for block in iter(lambda: view.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()} {os.path.getsize(path)} {os.path.basename(path)}")
    with open(out_file, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
