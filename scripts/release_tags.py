#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

CAPTION = ".. list-table:: Releases"
RELEASE = re.compile(r"^\d+\.\d+$")
COMMIT = re.compile(r"^[0-9a-f]{7,40}$")
ROW = re.compile(r"^(\s+)\* - ?(.*)$")
CELL = re.compile(r"^(\s+)- ?(.*)$")


def fail(message):
    sys.exit(f"release-tags: {message}")


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True)


def table_rows(path):
    lines = path.read_text().splitlines()
    starts = [number for number, line in enumerate(lines) if line.strip() == CAPTION]
    if len(starts) != 1:
        fail(f"{path}: expected one '{CAPTION}' table, found {len(starts)}")

    # TABLE BODY
    rows = []
    header_rows = None
    row_indent = text_column = None
    for number in range(starts[0] + 1, len(lines)):
        line = lines[number]
        if not line.strip():
            continue
        if not line[0].isspace():
            break
        indent = len(line) - len(line.lstrip())
        option = re.match(r"^\s+:(\S+):\s*(.*)$", line)
        row = ROW.match(line)
        cell = CELL.match(line)
        if option and not rows:
            if option.group(1) == "header-rows" and option.group(2).isdigit():
                header_rows = int(option.group(2))
        elif row and row_indent in (None, indent):
            rows.append([row.group(2).strip()])
            row_indent = indent
            text_column = indent + 4
        elif cell and rows and indent == row_indent + 2:
            rows[-1].append(cell.group(2).strip())
            text_column = indent + 2
        elif rows and indent >= text_column:
            rows[-1][-1] = f"{rows[-1][-1]} {line.strip()}".strip()
        else:
            fail(f"{path}:{number + 1}: line not read as part of a row: {line.strip()!r}")

    if header_rows != 1:
        fail(f"{path}: the table needs ':header-rows: 1'")
    if not rows:
        fail(f"{path}: the table has no header")
    return rows[0], rows[1:]


def releases(path):
    header, rows = table_rows(path)
    if header[:2] != ["Release", "Commit"]:
        fail(f"{path}: the first two columns must be Release and Commit, found {header[:2]}")
    if not rows:
        fail(f"{path}: the table lists no release")

    # ROWS
    found = {}
    for row in rows:
        label = row[0] if row else "(empty)"
        if len(row) != len(header):
            fail(f"{path}: row {label} has {len(row)} cells, the header {len(header)}")
        if any(not cell for cell in row):
            fail(f"{path}: row {label} has an empty cell")
        release, commit = row[0], row[1]
        if not RELEASE.match(release):
            fail(f"{path}: release {release!r} is not of the form X.Y")
        if not COMMIT.match(commit):
            fail(f"{path}: release {release}: commit {commit!r} is not 7 to 40 hex digits")
        if release in found:
            fail(f"{path}: release {release} is listed twice")
        found[release] = commit
    return found


def resolve(release, commit):
    if git("cat-file", "-e", f"{commit}^{{commit}}").returncode != 0:
        fail(f"release {release}: commit {commit} is not in this clone")
    return git("rev-parse", "--verify", f"{commit}^{{commit}}").stdout.strip()


def tagged_commit(tag):
    result = git("rev-parse", "--verify", "--quiet", f"refs/tags/{tag}^{{commit}}")
    return result.stdout.strip() if result.returncode == 0 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", type=Path, nargs="?", default=Path("doc/releases.rst"))
    parser.add_argument("--dry-run", action="store_true", help="check and list the tags, create none")
    arguments = parser.parse_args()

    if git("rev-parse", "--git-dir").returncode != 0:
        fail("not inside a git clone")
    if not arguments.table.is_file():
        fail(f"{arguments.table}: no such file")

    # CHECK EVERY TAG BEFORE CREATING ANY
    planned = []
    conflicts = []
    for release, commit in releases(arguments.table).items():
        full = resolve(release, commit)
        for tag in (f"v{release}", f"flow-{release}"):
            present = tagged_commit(tag)
            if present is None:
                planned.append((tag, full))
            elif present == full:
                print(f"release-tags: {tag} already on {full[:12]}")
            else:
                conflicts.append(f"{tag} is on {present[:12]}, the table gives {full[:12]}")
    if conflicts:
        fail("tags on other commits, none created:\n  " + "\n  ".join(conflicts))

    # CREATE
    for tag, full in planned:
        if arguments.dry_run:
            print(f"release-tags: would create {tag} on {full[:12]}")
            continue
        result = git("tag", tag, full)
        if result.returncode != 0:
            fail(f"git tag {tag} failed: {result.stderr.strip()}")
        print(f"release-tags: created {tag} on {full[:12]}")


if __name__ == "__main__":
    main()
