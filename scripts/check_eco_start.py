#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_eco_start.py : ECO start layout against its recorded hash
# ----------------------------------------------------------------------------

import argparse
import hashlib
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Compares the layout that an ECO starts from with the one "
                                                 "that its edits were made on.")
    parser.add_argument("--recorded", required=True, help="sha256sum line of the layout that the edits fit")
    parser.add_argument("--layout", required=True, help="start layout as built")
    args = parser.parse_args()
    name = "eco_start"

    try:
        words = Path(args.recorded).read_text().split()
        digest = hashlib.sha256()
        with open(args.layout, "rb") as layout:
            for block in iter(lambda: layout.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        print(f"FAIL  {name}  cannot read: {error}")
        return 1
    if len(words) != 2 or not re.fullmatch(r"[0-9a-f]{64}", words[0]):
        print(f"FAIL  {name}  {args.recorded} holds no sha256sum line")
        return 1

    recorded, recorded_layout = words
    found = digest.hexdigest()
    if found != recorded:
        print(f"FAIL  {name}  {args.layout} is not the layout that the ECO was made on")
        print(f"      sha256 {found}")
        print(f"      recorded {recorded} for {recorded_layout}")
        print("      The frozen top was rebuilt differently, so the ECO's edits may not fit it. "
              "Build the frozen release again before the ECO.")
        return 1
    print(f"PASS  {name}  {args.layout} has the recorded sha256 {recorded[:16]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
