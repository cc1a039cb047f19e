"""Checksums of a level's hand-off set, written once for a release and
checked against a later build. A GDS is read with the dates of its library
and cells set to zero, since the writer stamps the time of each run."""
import argparse
import hashlib
import struct
import sys
from pathlib import Path

BGNLIB = 0x01
BGNSTR = 0x05


def gds_digest(path):
    digest = hashlib.sha1()
    data = Path(path).read_bytes()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {position}")
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        position += length
    return digest.hexdigest()


def digest(path):
    if path.suffix == ".gds":
        return gds_digest(path)
    return hashlib.sha1(path.read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["write", "check"])
    parser.add_argument("--manifest", type=Path, required=True)
    parser.add_argument("--folder", type=Path, required=True, help="the level's hand-off folder")
    arguments = parser.parse_args()

    try:
        if arguments.mode == "write":
            files = sorted(path for path in arguments.folder.iterdir() if path.is_file())
            if not files:
                raise ValueError(f"no files in {arguments.folder}")
            header = f"# Written by scripts/release_digest.py from {arguments.folder}\n"
            arguments.manifest.write_text(header + "".join(f"{digest(path)}  {path.name}\n" for path in files))
            print(f"wrote {len(files)} checksums to {arguments.manifest}")
            return
        failed = 0
        lines = [line for line in arguments.manifest.read_text().splitlines() if not line.startswith("#")]
        if not lines:
            raise ValueError(f"{arguments.manifest} is empty")
        for line in lines:
            expected, name = line.split("  ", 1)
            path = arguments.folder / name
            if not path.is_file():
                print(f"release-digest FAIL {name}: missing in {arguments.folder}")
                failed += 1
            elif digest(path) != expected:
                print(f"release-digest FAIL {name}: differs from the release")
                failed += 1
            else:
                print(f"release-digest same {name}")
    except (OSError, ValueError) as error:
        sys.exit(f"release-digest FAIL: {error}")
    if failed:
        sys.exit(f"release-digest FAIL: {failed} of {len(lines)} files differ from the release")
    print(f"release-digest PASS: {len(lines)} files equal the release's")


if __name__ == "__main__":
    main()
