#!/usr/bin/env python3
#==============================================================================
# gds_hash_check.py : the content hash against time stamps and edits
#==============================================================================
# Streams one small layout twice a second apart, then with one box moved,
# then cut short. The first two must hash alike though their bytes differ,
# and the other two must not.

import os
import subprocess
import sys
import time

import klayout.db as db

HASH = [sys.executable, os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "gds_hash.py")]


def write(path, shift):
    layout = db.Layout()
    top = layout.create_cell("probe")
    top.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 1000 + shift, 500))
    layout.write(path)


def hashed(path):
    result = subprocess.run(HASH + [path], capture_output=True, text=True)
    return result.returncode, result.stdout.split()[0] if result.stdout else ""


def main():
    work = sys.argv[1]
    os.makedirs(work, exist_ok=True)
    first, second, moved, cut = (os.path.join(work, name) for name in ("first.gds", "second.gds", "moved.gds",
                                                                         "cut.gds"))
    write(first, 0)
    time.sleep(1.1)
    write(second, 0)
    write(moved, 10)
    with open(first, "rb") as source, open(cut, "wb") as target:
        target.write(source.read()[:-8])

    failures = []
    with open(first, "rb") as one, open(second, "rb") as two:
        if one.read() == two.read():
            failures.append("the two streams are equal byte for byte, so no time stamp was tested")
    if hashed(first) != hashed(second) or hashed(first)[0] != 0:
        failures.append("two streams of one layout hash apart")
    if hashed(moved)[1] == hashed(first)[1]:
        failures.append("a moved box hashes alike")
    if hashed(cut)[0] == 0:
        failures.append("a stream cut short passes")
    for failure in failures:
        print("gds_hash_check: FAIL %s" % failure)
    print("gds_hash_check: %s" % ("PASS" if not failures else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
