import hashlib
import struct
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "eco" / "start_check.py"
RELEASE_TIME = (2026, 12, 24, 7, 47, 14)


def record(kind, data_type, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def layout(when, x=1000):
    stamp = struct.pack(">12h", *when, *when)
    box = struct.pack(">10i", 0, 0, x, 0, x, 500, 0, 500, 0, 0)
    stream = b"".join((
        record(0x00, 0x02, struct.pack(">h", 600)),
        record(0x01, 0x02, stamp),
        record(0x02, 0x06, b"lib\x00"),
        record(0x03, 0x05, bytes(16)),
        record(0x05, 0x02, stamp),
        record(0x06, 0x06, b"top\x00"),
        record(0x08, 0x00),
        record(0x0D, 0x02, struct.pack(">h", 1)),
        record(0x0E, 0x02, struct.pack(">h", 0)),
        record(0x10, 0x03, box),
        record(0x11, 0x00),
        record(0x07, 0x00),
        record(0x04, 0x00),
    ))
    return stream + bytes(2048 - len(stream) % 2048)


def run(tmp_path, netlist, gds, released_netlist=b"module lzp_slice;\nendmodule\n"):
    manifest = tmp_path / "manifest.tsv"
    manifest.write_text(
        "# release views\nview\tbytes\tsha256\tsource\n"
        f"lzp_slice.v\t0\t{hashlib.sha256(released_netlist).hexdigest()}\tx\n"
        f"lzp_slice.gds\t0\t{hashlib.sha256(layout(RELEASE_TIME)).hexdigest()}\tx\n")
    (tmp_path / "start.v").write_bytes(netlist)
    (tmp_path / "start.gds").write_bytes(gds)
    return subprocess.run(
        [sys.executable, str(SCRIPT), "--manifest", str(manifest), "--netlist", str(tmp_path / "start.v"),
         "--gds", str(tmp_path / "start.gds"), "--gds-time", "2026-12-24 07:47:14",
         "--out", str(tmp_path / "check.tsv")], capture_output=True, text=True)


NETLIST = b"module lzp_slice;\nendmodule\n"


def test_rewritten_later_passes(tmp_path):
    result = run(tmp_path, NETLIST, layout((2026, 12, 25, 13, 5, 59)))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "different" not in (tmp_path / "check.tsv").read_text()


def test_years_from_1900_differ(tmp_path):
    result = run(tmp_path, NETLIST, layout((126, 12, 25, 13, 5, 59)))
    assert result.returncode != 0
    assert "lzp_slice.gds" in result.stdout


def test_moved_shape_fails(tmp_path):
    result = run(tmp_path, NETLIST, layout((2026, 12, 25, 13, 5, 59), x=1001))
    assert result.returncode == 1
    assert "FAILED: 1 of 2" in result.stderr


def test_changed_netlist_fails(tmp_path):
    result = run(tmp_path, NETLIST.replace(b"endmodule", b"wire spare;\nendmodule"), layout(RELEASE_TIME))
    assert result.returncode == 1
    assert "FAILED: 1 of 2" in result.stderr


def test_truncated_gds_fails(tmp_path):
    result = run(tmp_path, NETLIST, layout(RELEASE_TIME)[:60])
    assert result.returncode != 0
    assert "ValueError" in result.stderr
