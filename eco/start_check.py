import argparse
import hashlib
import struct
import sys
from datetime import datetime
from pathlib import Path

BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05


def restamp_gds(data, when):
    """The stream with the modification and access times of every library and structure record
    set to one time, so that two writes of one layout at different times read alike."""
    data = bytearray(data)
    position = 0
    stamped = 0
    while True:
        if position + 4 > len(data):
            raise ValueError(f"stream ends at byte {position} without ENDLIB")
        length = int.from_bytes(data[position:position + 2], "big")
        record = data[position + 2]
        if length < 4 or position + length > len(data):
            raise ValueError(f"bad record length {length} at byte {position}")
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"time record of {length} bytes at byte {position}")
            year = struct.unpack(">h", data[position + 4:position + 6])[0]
            # some writers count years from 1900
            stored_year = when.year if year >= 1900 else when.year - 1900
            fields = (stored_year, when.month, when.day, when.hour, when.minute, when.second)
            data[position + 4:position + 28] = struct.pack(">12h", *fields, *fields)
            stamped += 1
        position += length
        if record == ENDLIB:
            break
    if any(data[position:]):
        raise ValueError(f"data after ENDLIB at byte {position}")
    if stamped == 0:
        raise ValueError("no library or structure record")
    return bytes(data), stamped


def manifest_sums(path):
    sums = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or line.startswith("view\t") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) < 3:
            raise ValueError(f"unparsed manifest line: {line}")
        sums[fields[0]] = fields[2]
    return sums


def main():
    parser = argparse.ArgumentParser(description="compare the ECO's start with release 1.1's views manifest")
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--gds-time", required=True, help="release 1.1's GDS write time, YYYY-MM-DD HH:MM:SS")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    expected = manifest_sums(args.manifest)
    when = datetime.strptime(args.gds_time, "%Y-%m-%d %H:%M:%S")
    rows = []
    failed = 0

    netlist = Path(args.netlist).read_bytes()
    netlist_sum = hashlib.sha256(netlist).hexdigest()
    rows.append(("lzp_slice.v", netlist_sum, "-", expected["lzp_slice.v"]))

    gds = Path(args.gds).read_bytes()
    restamped, stamped = restamp_gds(gds, when)
    gds_sum = hashlib.sha256(gds).hexdigest()
    rows.append(("lzp_slice.gds", gds_sum, hashlib.sha256(restamped).hexdigest(), expected["lzp_slice.gds"]))

    lines = ["file\tsha256\tsha256_restamped\trelease_1_1\tresult"]
    for view, raw, restamped_sum, release in rows:
        compared = raw if restamped_sum == "-" else restamped_sum
        result = "equal" if compared == release else "different"
        failed += result != "equal"
        lines.append("\t".join((view, raw, restamped_sum, release, result)))
    if args.def_file:
        def_sum = hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()
        lines.append("\t".join(("6_final.def", def_sum, "-", "-", "not in the manifest")))
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"{stamped} GDS time records set to {when}")
    if failed:
        print(f"start check FAILED: {failed} of {len(rows)} files differ from release 1.1", file=sys.stderr)
        return 1
    print("start check passed: netlist and GDS equal release 1.1's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
