#!/usr/bin/env python3
"""Manifest of the hand-off views, and the comparison of two builds."""

import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def write(folder, names, quiet):
    missing = [name for name in names if not os.path.isfile(os.path.join(folder, name))]
    if missing:
        for name in missing:
            print(f"FAIL no view {os.path.join(folder, name)}")
        return 1
    rows = [(name, os.path.getsize(os.path.join(folder, name)), digest(os.path.join(folder, name)))
            for name in names]
    with open(os.path.join(folder, "MANIFEST.tsv"), "w") as handle:
        handle.write("view\tbytes\tsha256\n")
        for name, size, sha in rows:
            handle.write(f"{name}\t{size}\t{sha}\n")
    if not quiet:
        width = max(len(name) for name in names)
        print(f"{'view':<{width}}  {'bytes':>10}  sha256")
        for name, size, sha in rows:
            print(f"{name:<{width}}  {size:>10}  {sha}")
    others = sorted(set(os.listdir(folder)) - set(names) - {"MANIFEST.tsv"})
    for name in others:
        print(f"note: {name} in {folder} is not a view of this build")
    print(f"{len(rows)} views in {os.path.join(folder, 'MANIFEST.tsv')}")
    return 0


def read(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "view\tbytes\tsha256":
            raise ValueError(f"{path}: unexpected header '{header}'")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[1].isdigit() or len(fields[2]) != 64:
                raise ValueError(f"{path}:{number}: unreadable line '{line.rstrip()}'")
            rows[fields[0]] = (int(fields[1]), fields[2])
    if not rows:
        raise ValueError(f"{path}: no views")
    return rows


def compare(first_path, second_path):
    try:
        first = read(first_path)
        second = read(second_path)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    differing = 0
    for name in sorted(set(first) | set(second)):
        if name not in first or name not in second:
            print(f"FAIL {name} is in one build only")
            differing += 1
        elif first[name] != second[name]:
            print(f"DIFFERS {name}: {first[name][0]} and {second[name][0]} bytes")
            differing += 1
        else:
            print(f"same    {name}")
    if differing:
        print(f"FAIL {differing} of {len(set(first) | set(second))} views differ between the two builds")
        return 1
    print(f"PASS all {len(first)} views are the same byte for byte in both builds")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--compare", action="store_true", help="compare two manifests")
    parser.add_argument("--quiet", action="store_true", help="write the manifest without printing it")
    parser.add_argument("folder", help="hand-off folder, or the first manifest with --compare")
    parser.add_argument("names", nargs="+", help="file names of the views, or the second manifest")
    arguments = parser.parse_args()
    if arguments.compare:
        if len(arguments.names) != 1:
            parser.error("--compare takes two manifests")
        return compare(arguments.folder, arguments.names[0])
    return write(arguments.folder, arguments.names, arguments.quiet)


if __name__ == "__main__":
    sys.exit(main())
