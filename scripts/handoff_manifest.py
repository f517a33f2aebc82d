#!/usr/bin/env python3
# ======================================================================
# handoff_manifest.py
# Hand-off manifest with sizes, checksums and commit
# ======================================================================

import argparse
import hashlib
import pathlib
import subprocess
import sys

MANIFEST = "manifest.txt"
SKIPPED = {MANIFEST, "handoff.done"}
LOGS = "logs"

# The router writes the .odb files in its own format, which OpenROAD
# can't read, so the manifest tells integration to take the DEF.
ODB_NOTE = "LEVEL.odb is read by the router alone. OpenROAD can't read it and takes LEVEL.def."


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def files(folder):
    found = []
    for path in folder.rglob("*"):
        name = path.relative_to(folder)
        if path.is_file() and name.as_posix() not in SKIPPED and name.parts[0] != LOGS:
            found.append(path)
    return sorted(found)


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


# ======================================================================
# Write
# ======================================================================

def write(folder):
    commit = git("rev-parse", "HEAD").strip()
    status = git("status", "--porcelain").splitlines()
    changed = [line[3:] for line in status if not line.startswith("??")]
    untracked = [line[3:] for line in status if line.startswith("??")]
    state = "clean"
    if status:
        state = "dirty" + "".join(f", {label}: {' '.join(names)}"
                                  for label, names in (("changed", changed), ("untracked", untracked)) if names)

    lines = ["# hand-off manifest written by scripts/handoff_manifest.py",
             f"# commit  {commit}",
             f"# tree    {state}",
             f"# odb     {ODB_NOTE}",
             "# sha256  size  file"]
    listed = files(folder)
    for path in listed:
        lines.append(f"{sha256(path)}  {path.stat().st_size:>11}  {path.relative_to(folder).as_posix()}")
    (folder / MANIFEST).write_text("\n".join(lines) + "\n")
    print(f"manifest of {folder}: {len(listed)} files, commit {commit[:12]}, tree {state}")


# ======================================================================
# Check
# ======================================================================

def check(folder):
    listed = {}
    for line in (folder / MANIFEST).read_text().splitlines():
        if line.startswith("#"):
            continue
        digest, size, name = line.split(None, 2)
        listed[name] = (digest, int(size))

    present = {path.relative_to(folder).as_posix(): path for path in files(folder)}
    faults = [f"missing {name}" for name in sorted(set(listed) - set(present))]
    faults += [f"not listed {name}" for name in sorted(set(present) - set(listed))]
    for name in sorted(set(listed) & set(present)):
        digest, size = listed[name]
        if present[name].stat().st_size != size or sha256(present[name]) != digest:
            faults.append(f"changed {name}")

    for fault in faults:
        print(f"FAIL  manifest: {fault}")
    if faults:
        return 1
    print(f"PASS  manifest: {len(listed)} files match their checksums")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("folder", type=pathlib.Path)
    arguments = parser.parse_args()
    if arguments.action == "write":
        write(arguments.folder)
        return 0
    return check(arguments.folder)


if __name__ == "__main__":
    sys.exit(main())
