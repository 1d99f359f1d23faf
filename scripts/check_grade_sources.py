#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_grade_sources.py  Grade bench, patches and RTL list against 1.1
# ----------------------------------------------------------------------------
import argparse
import glob
import json
import os
import re
import sys

BENCH_KEYS = ("top", "files", "inc", "data", "seconds", "plusargs", "timescale")
SHOWN = 5


class SourceError(Exception):
    pass


def read_description(path):
    try:
        with open(path) as stream:
            description = json.load(stream)
    except (OSError, ValueError) as error:
        raise SourceError("%s not read: %s" % (path, error))
    if not isinstance(description, dict):
        raise SourceError("%s holds no design description" % path)
    return description


# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------
def list_difference(grade, release):
    missing = [item for item in release if item not in grade]
    extra = [item for item in grade if item not in release]
    if missing or extra:
        return "; ".join(["%s missing from the grade" % json.dumps(item) for item in missing[:SHOWN]] +
                         ["%s only in the grade" % json.dumps(item) for item in extra[:SHOWN]])
    return "same entries in another order or count"


def check_bench(grade, release):
    grade_bench = grade.get("bench")
    release_bench = release.get("bench")
    if not isinstance(release_bench, dict) or not release_bench:
        return ["FAIL bench: the 1.1 description has no bench section"]
    if not isinstance(grade_bench, dict) or not grade_bench:
        return ["FAIL bench: the grade description has no bench section"]
    lines = ["FAIL bench: the 1.1 bench has no key %s" % key for key in BENCH_KEYS if key not in release_bench]
    for key in sorted(set(grade_bench) | set(release_bench)):
        grade_value = grade_bench.get(key)
        release_value = release_bench.get(key)
        if grade_value == release_value:
            continue
        if isinstance(grade_value, list) and isinstance(release_value, list):
            lines.append("FAIL bench %s: %s" % (key, list_difference(grade_value, release_value)))
        else:
            lines.append("FAIL bench %s: %s in the grade, %s in 1.1" %
                         (key, json.dumps(grade_value), json.dumps(release_value)))
    if not lines:
        lines.append("PASS bench: the grade runs the %d bench runs of 1.1 on %s" %
                     (len(release_bench.get("plusargs", [])), " ".join(release_bench.get("files", []))))
    return lines


# ----------------------------------------------------------------------------
# Patches
# ----------------------------------------------------------------------------
# Paths as patch -p1 reads them in the source copy
def copy_path(text):
    path = text.split("\t")[0].strip()
    if path == "/dev/null":
        return None
    parts = path.split("/")
    return "/".join(parts[1:]) if len(parts) > 1 else path


def patched_files(path):
    try:
        lines = open(path).read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise SourceError("%s not read: %s" % (path, error))
    files = []
    index = 0
    while index < len(lines):
        line = lines[index]
        hunk = re.match(r"^@@ -\d+(?:,(\d+))? \+\d+(?:,(\d+))? @@", line)
        if hunk:
            old = int(hunk.group(1) or 1)
            new = int(hunk.group(2) or 1)
            index += 1
            while (old > 0 or new > 0) and index < len(lines):
                body = lines[index]
                if body.startswith("\\"):
                    index += 1
                    continue
                marker = body[:1]
                if marker in (" ", ""):
                    old -= 1
                    new -= 1
                elif marker == "-":
                    old -= 1
                elif marker == "+":
                    new -= 1
                else:
                    raise SourceError("%s line %d: hunk cut short" % (path, index + 1))
                index += 1
            if old or new:
                raise SourceError("%s: last hunk cut short" % path)
            continue
        if line.startswith("--- ") or line.startswith("+++ "):
            files.append(copy_path(line[4:]))
        elif line.startswith("diff --git "):
            files += [copy_path(word) for word in line.split()[2:4]]
        elif re.match(r"^(rename|copy) (from|to) ", line):
            files.append(line.split(" ", 2)[2])
        elif line.startswith("Binary files") or line.startswith("GIT binary patch"):
            raise SourceError("%s line %d: binary change not read" % (path, index + 1))
        index += 1
    files = [name for name in files if name is not None]
    if not files:
        raise SourceError("%s names no file" % path)
    return files


def check_patches(folder):
    if not os.path.isdir(folder):
        return ["FAIL patches: folder %s missing" % folder]
    patches = sorted(glob.glob(os.path.join(folder, "*.patch")))
    if not patches:
        return ["PASS patches: no patch in %s, so the grade builds the RTL of 1.1" % folder]
    lines = []
    count = 0
    for patch in patches:
        try:
            files = patched_files(patch)
        except SourceError as error:
            lines.append("FAIL patches: %s" % error)
            continue
        count += len(set(files))
        outside = sorted({name for name in files if not name.startswith("rtl/") or ".." in name.split("/")})
        for name in outside[:SHOWN]:
            lines.append("FAIL patches: %s changes %s, outside rtl/" % (patch, name))
    if not lines:
        names = " ".join(os.path.basename(patch) for patch in patches)
        lines.append("PASS patches: %s change %d files, all under rtl/" % (names, count))
    return lines


# ----------------------------------------------------------------------------
# RTL file list
# ----------------------------------------------------------------------------
def check_files(grade, release, rtl_folder):
    grade_files = grade.get("files")
    release_files = release.get("files")
    if not isinstance(release_files, list) or not release_files:
        return ["FAIL files: the 1.1 description lists no RTL file"]
    if not isinstance(grade_files, list) or not grade_files:
        return ["FAIL files: the grade description lists no RTL file"]
    lines = []
    folder = os.path.abspath(rtl_folder)
    for path in grade_files:
        if os.path.dirname(os.path.abspath(path)) != folder:
            lines.append("FAIL files: %s is not in %s" % (path, rtl_folder))
    grade_names = [os.path.basename(path) for path in grade_files]
    release_names = [os.path.basename(path) for path in release_files]
    if grade_names != release_names:
        position = next((index for index, (grade_name, release_name) in enumerate(zip(grade_names, release_names))
                         if grade_name != release_name), min(len(grade_names), len(release_names)))
        grade_name = grade_names[position] if position < len(grade_names) else "the end of the list"
        release_name = release_names[position] if position < len(release_names) else "the end of the list"
        lines.append("FAIL files: entry %d is %s in the grade, %s in 1.1 (%d files against %d)" %
                     (position + 1, grade_name, release_name, len(grade_names), len(release_names)))
    if not lines:
        lines.append("PASS files: the %d RTL files of 1.1 in the same order, under %s" % (len(grade_names), rtl_folder))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", required=True, help="design description of the grade")
    parser.add_argument("--release", required=True, help="design description of 1.1")
    parser.add_argument("--patches", required=True, help="folder of the grade's patches")
    parser.add_argument("--rtl", required=True, help="folder of the grade's patched RTL copy")
    arguments = parser.parse_args()

    try:
        grade = read_description(arguments.grade)
        release = read_description(arguments.release)
    except SourceError as error:
        print("FAIL grade sources: %s" % error)
        return 1

    lines = check_bench(grade, release) + check_patches(arguments.patches) + \
        check_files(grade, release, arguments.rtl)
    print("\n".join(lines))
    failures = sum(1 for line in lines if line.startswith("FAIL"))
    if failures:
        print("FAIL grade sources: not as in 1.1, see the FAIL lines above")
        return 1
    print("PASS grade sources: bench, patches and RTL list agree with 1.1")
    return 0


if __name__ == "__main__":
    sys.exit(main())
