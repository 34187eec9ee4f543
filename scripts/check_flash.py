#!/usr/bin/env python3
# Flash image check: one LFE5U-85F bitstream at each address, none overlapping

import argparse
import sys
from pathlib import Path

PREAMBLE = bytes.fromhex("ffffbdb3")
VERIFY_IDCODE = bytes.fromhex("e2000000") + bytes.fromhex("41113043")
FLASH_BYTES = 16 * 1024 * 1024
SEARCH = 1024

# Erased bytes that must separate an image from the next
GAP = 256


def check(data, addresses):
    results = [("flash.size", len(data) <= FLASH_BYTES, f"{len(data)} bytes against {FLASH_BYTES}")]
    bounds = addresses[1:] + [len(data)]
    for index, (start, end) in enumerate(zip(addresses, bounds)):
        name = f"flash.image{index}"
        found = data.find(PREAMBLE, start, start + SEARCH)
        if found < 0:
            results.append((name, False, f"no preamble within {SEARCH} bytes of 0x{start:06x}"))
            continue
        idcode = data.find(VERIFY_IDCODE, found, found + 64)
        if idcode < 0:
            results.append((name, False, f"no LFE5U-85F IDCODE check after the preamble at 0x{found:06x}"))
            continue
        used = len(data[start:end].rstrip(b"\xff"))
        last = index == len(addresses) - 1
        fits = last or used <= end - start - GAP
        results.append((name, fits, f"preamble at 0x{found:06x}, {used} bytes, next image at 0x{end:06x}"))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("image", help="flash image from ecpmulti")
    parser.add_argument("addresses", nargs="+", help="address of each bitstream, in order")
    arguments = parser.parse_args()
    try:
        data = Path(arguments.image).read_bytes()
        addresses = [int(text, 0) for text in arguments.addresses]
    except (OSError, ValueError) as error:
        print(f"FAIL flash.report {error}")
        return 1
    if addresses != sorted(addresses) or len(set(addresses)) != len(addresses):
        print("FAIL flash.report addresses must rise")
        return 1
    results = check(data, addresses)
    for name, ok, detail in results:
        print(f"{'PASS' if ok else 'FAIL'} {name} {detail}")
    return 0 if all(ok for _, ok, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())
