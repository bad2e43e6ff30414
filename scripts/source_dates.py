"""Gives each source file whose content is unchanged since the last build the
date it had then, so that make, which follows dates, redoes a stage after a
fresh checkout only where an input's content changed.

The build folder keeps a manifest (build/.source_dates.json) of each source
file's SHA-256 and modification time. On each make run:
- a file whose hash matches its entry gets the entry's time back;
- any other file keeps the date that the checkout gave it (newer than what
  was built from it), and its entry is replaced by its hash and that date.
A file changed and changed back gets the later date, since the manifest
holds its last content. Without a manifest (a new build folder, as in CI and
a release run) nothing changes but the manifest being written.

Usage: source_dates.py ROOT BUILD
Source files are those that git tracks; outside a git checkout the script
says so and changes nothing, and make then follows the checkout's dates.
"""

import hashlib
import json
import os
import subprocess
import sys


def tracked(root):
    try:
        out = subprocess.run(["git", "-C", root, "ls-files", "-z"], check=True,
                             capture_output=True).stdout
    except (OSError, subprocess.CalledProcessError):
        return None
    return [name for name in out.decode().split("\0") if name]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    root, build = sys.argv[1:3]
    names = tracked(root)
    if names is None:
        print("source_dates: not a git checkout; file dates stand", file=sys.stderr)
        return
    try:
        os.makedirs(build, exist_ok=True)
    except OSError as error:
        print(f"source_dates: no build folder ({error}); file dates stand", file=sys.stderr)
        return
    manifest_path = os.path.join(build, ".source_dates.json")
    try:
        with open(manifest_path) as file:
            manifest = json.load(file)
    except (OSError, ValueError):
        manifest = {}
    restored = recorded = 0
    for name in names:
        path = os.path.join(root, name)
        if os.path.islink(path) or not os.path.isfile(path):
            continue
        sha = digest(path)
        entry = manifest.get(name)
        if entry and entry[0] == sha:
            if os.stat(path).st_mtime_ns != entry[1]:
                os.utime(path, ns=(entry[1], entry[1]))
                restored += 1
        else:
            manifest[name] = [sha, os.stat(path).st_mtime_ns]
            recorded += 1
    temporary = manifest_path + ".tmp"
    with open(temporary, "w") as file:
        json.dump(manifest, file, sort_keys=True)
    os.replace(temporary, manifest_path)
    if restored or recorded:
        print(f"source_dates: {restored} unchanged files given their dates back, "
              f"{recorded} new or changed files recorded", file=sys.stderr)


if __name__ == "__main__":
    main()
