# Tests of the flash image check

import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
SCRIPT = REPOSITORY / "scripts" / "check_flash.py"
HEADER = bytes.fromhex("ff00") + b"Part: LFE5U-85F-8CABGA756\x00" + bytes.fromhex("ffffbdb3ffffffff3b000000")
IDCODE = bytes.fromhex("e200000041113043")


def image(path, lengths, addresses, idcode=IDCODE):
    data = bytearray(b"\xff" * (addresses[-1] + lengths[-1] + 16))
    for address, length in zip(addresses, lengths):
        body = HEADER + idcode + b"\x5a" * (length - len(HEADER) - len(idcode))
        data[address:address + len(body)] = body
    path.write_bytes(bytes(data))
    return path


def run(path, *addresses):
    return subprocess.run([sys.executable, str(SCRIPT), str(path), *addresses], capture_output=True, text=True)


def test_two_images_pass(tmp_path):
    result = run(image(tmp_path / "flash.bin", [4000, 4000], [0, 0x2000]), "0", "0x2000")
    assert result.returncode == 0, result.stdout
    assert result.stdout.count("PASS flash.image") == 2


def test_missing_second_image_fails(tmp_path):
    result = run(image(tmp_path / "flash.bin", [4000], [0]), "0", "0x2000")
    assert result.returncode == 1
    assert "FAIL flash.image1" in result.stdout


def test_image_running_into_the_next_fails(tmp_path):
    result = run(image(tmp_path / "flash.bin", [0x1F80, 4000], [0, 0x2000]), "0", "0x2000")
    assert result.returncode == 1
    assert "FAIL flash.image0" in result.stdout


def test_other_device_fails(tmp_path):
    path = image(tmp_path / "flash.bin", [4000, 4000], [0, 0x2000], idcode=bytes.fromhex("e200000021111043"))
    result = run(path, "0", "0x2000")
    assert result.returncode == 1
    assert "IDCODE" in result.stdout


def test_missing_file_fails(tmp_path):
    result = run(tmp_path / "absent.bin", "0", "0x2000")
    assert result.returncode == 1
    assert "FAIL flash.report" in result.stdout
