#!/usr/bin/env python3
import hashlib
import os
import sys

folder = sys.argv[1]
manifest = os.path.join(folder, "MANIFEST.tsv")
rows = []
for root, _, files in os.walk(folder):
    for name in files:
        path = os.path.join(root, name)
        if path == manifest:
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
        rows.append((os.path.relpath(path, folder), os.path.getsize(path), digest.hexdigest()))

if not rows:
    sys.exit(f"manifest: no files in {folder}")
with open(manifest + ".part", "w") as out:
    out.write("file\tbytes\tsha256\n")
    for row in sorted(rows):
        out.write("%s\t%d\t%s\n" % row)
os.replace(manifest + ".part", manifest)
print(f"manifest: {len(rows)} files in {manifest}")
