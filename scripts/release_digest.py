#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# release_digest.py  Digests of the released layouts and netlists
# ----------------------------------------------------------------------------
import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

ITEMS = (("def", "bfr.def"), ("netlist", "bfr.v"), ("gds", "bfr.gds"))

# GDSII record types
BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATE_BYTES = 24

# A comment line, a date, a time of day or an absolute path written by a tool
# run would make the DEF or netlist differ between rebuilds of one commit.
# Neither holds one, so both are hashed whole and record refuses a file that
# has one. Each pattern starts with a fixed character to keep the scan fast.
VOLATILE = [re.compile(pattern) for pattern in (
    rb"\n[ \t]*(?:#|//|/\*)[^\n]*",
    rb"-\d\d-\d\d\b",
    rb":\d\d:\d\d\b",
    rb"/(?:tmp|var|home|work|root|usr|opt)/[^\s\"]*",
)]


class DigestError(Exception):
    pass


# ----------------------------------------------------------------------------
# Digests
# ----------------------------------------------------------------------------
def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# Every record is hashed as written, except that the modification and access
# dates of BGNLIB and BGNSTR (12 two-byte words) count as zero
def gds_digest(path):
    data = Path(path).read_bytes()
    view = memoryview(data)
    size = len(data)
    digest = hashlib.sha256()
    position = 0
    start = 0
    ended = False
    while position < size:
        if size - position < 4:
            raise DigestError("%s: %d stray bytes at offset %d" % (path, size - position, position))
        length = data[position] << 8 | data[position + 1]
        kind = data[position + 2]
        if length < 4 or length % 2 or position + length > size:
            raise DigestError("%s: record of length %d at offset %d not read" % (path, length, position))
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                raise DigestError("%s: date record of length %d at offset %d" % (path, length, position))
            digest.update(view[start:position + 4])
            digest.update(bytes(DATE_BYTES))
            start = position + length
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise DigestError("%s: no ENDLIB record, the stream is cut short" % path)
    digest.update(view[start:])
    return digest.hexdigest()


def digest_of(item, path):
    if not os.path.isfile(path):
        raise DigestError("%s missing" % path)
    if os.path.getsize(path) == 0:
        raise DigestError("%s is empty" % path)
    return gds_digest(path) if item == "gds" else file_digest(path)


def volatile_lines(path):
    text = b"\n" + Path(path).read_bytes()
    found = []
    for pattern in VOLATILE:
        found += [match.group(0).decode(errors="replace").strip() for match in pattern.finditer(text)]
    return found


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def release_folders(pairs):
    folders = {}
    for pair in pairs:
        name, separator, folder = pair.partition("=")
        if not separator or not name or not folder:
            raise DigestError("release %r is not NAME=FOLDER" % pair)
        folders[name] = folder
    if not folders:
        raise DigestError("no release given")
    return folders


# The build folder holds flow/ and eco/, two levels above each final folder
def build_path(folder, name):
    parts = Path(os.path.abspath(folder)).parts[-2:]
    return "/".join(parts + (name,))


def read_table(path):
    if not os.path.isfile(path):
        raise DigestError("%s missing" % path)
    rows = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "release":
            continue
        if len(fields) != 4 or not re.fullmatch(r"[0-9a-f]{64}", fields[2]):
            raise DigestError("%s line %d not read: %s" % (path, number, line.strip()))
        if any(row[:2] == tuple(fields[:2]) for row in rows):
            raise DigestError("%s line %d repeats %s %s" % (path, number, fields[0], fields[1]))
        rows.append(tuple(fields))
    if not rows:
        raise DigestError("%s holds no digest" % path)
    return rows


def write_table(path, commit, command, rows):
    header = ("release", "item", "sha256", "path")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(4)]
    lines = [
        "# Release digests of bfr from a rebuild of commit %s, written by %s" % (commit, command),
        "# DEF and netlist: sha256 of the whole file, nothing left out.",
        "# GDS: sha256 of every record, with the 12 date words of BGNLIB and BGNSTR set to zero.",
        "# Paths are relative to the build folder.",
    ]
    for row in [header] + rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Verbs
# ----------------------------------------------------------------------------
def record(arguments):
    if not re.fullmatch(r"[0-9a-f]{7,40}", arguments.source_commit):
        raise DigestError("source commit %r is not a commit hash" % arguments.source_commit)
    folders = release_folders(arguments.release)
    rows = []
    failures = 0
    for release, folder in folders.items():
        for item, name in ITEMS:
            path = os.path.join(folder, name)
            try:
                digest = digest_of(item, path)
                found = [] if item == "gds" else volatile_lines(path)
            except (OSError, DigestError) as error:
                print("FAIL %s %s: %s" % (release, item, error))
                failures += 1
                continue
            if found:
                print("FAIL %s %s: %s holds text that can change between rebuilds (%d found), first %s"
                      % (release, item, path, len(found), found[0][:100]))
                failures += 1
                continue
            rows.append((release, item, digest, build_path(folder, name)))
            print("PASS %s %s: %s %s" % (release, item, digest[:16], path))
    if failures:
        print("FAIL release digests: %s not written, %d of %d items not recorded" %
              (arguments.table, failures, len(folders) * len(ITEMS)))
        return 1
    try:
        write_table(arguments.table, arguments.source_commit, arguments.command, rows)
    except OSError as error:
        print("FAIL release digests: %s" % error)
        return 1
    print("PASS release digests: %d items written to %s" % (len(rows), arguments.table))
    return 0


def compare(arguments):
    folders = release_folders(arguments.release)
    replacements = {}
    for pair in arguments.replace:
        key, separator, path = pair.partition("=")
        if not separator or ":" not in key:
            raise DigestError("replacement %r is not RELEASE:ITEM=FILE" % pair)
        replacements[key] = path
    rows = read_table(arguments.table)
    unused = set(replacements) - {"%s:%s" % (row[0], row[1]) for row in rows}
    if unused:
        raise DigestError("no table row for %s" % " ".join(sorted(unused)))

    failures = 0
    listed = {row[:2] for row in rows}
    for release in folders:
        for item, _ in ITEMS:
            if (release, item) not in listed:
                print("FAIL %s %s: no row in %s" % (release, item, arguments.table))
                failures += 1
    for release, item, recorded, relative in rows:
        if release not in folders:
            print("FAIL %s %s: no folder given for release %s" % (release, item, release))
            failures += 1
            continue
        path = replacements.get("%s:%s" % (release, item), os.path.join(folders[release], os.path.basename(relative)))
        try:
            digest = digest_of(item, path)
        except (OSError, DigestError) as error:
            print("FAIL %s %s: %s" % (release, item, error))
            failures += 1
            continue
        if digest == recorded:
            print("PASS %s %s: %s matches %s" % (release, item, path, recorded[:16]))
        else:
            print("FAIL %s %s: %s gives %s, the table has %s for %s"
                  % (release, item, path, digest[:16], recorded[:16], relative))
            failures += 1
    if failures:
        print("FAIL release digests: %d item%s missing or changed" % (failures, "" if failures == 1 else "s"))
        return 1
    print("PASS release digests: %d items match %s" % (len(rows), arguments.table))
    return 0


def main():
    parser = argparse.ArgumentParser()
    verbs = parser.add_subparsers(dest="verb", required=True)

    recorder = verbs.add_parser("record")
    recorder.add_argument("--table", required=True)
    recorder.add_argument("--release", action="append", default=[], metavar="NAME=FOLDER")
    recorder.add_argument("--source-commit", required=True)
    recorder.add_argument("--command", default="scripts/release_digest.py record")
    recorder.set_defaults(run=record)

    comparer = verbs.add_parser("compare")
    comparer.add_argument("--table", required=True)
    comparer.add_argument("--release", action="append", default=[], metavar="NAME=FOLDER")
    comparer.add_argument("--replace", action="append", default=[], metavar="RELEASE:ITEM=FILE")
    comparer.set_defaults(run=compare)

    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except DigestError as error:
        print("FAIL release digests: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
