#!/bin/bash
# Patched copy of the RTL, the bench and design.json
# Usage: eco/apply_patches.sh OUT PATCH...
set -u
cd "$(dirname "$0")/.." || exit 1

out=${1:?output folder}
shift
[ $# -gt 0 ] || { echo "apply_patches: FAIL no patch given"; exit 1; }

rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb design.json "$out/"

# Apply each patch in order
for patch_file in "$@"; do
    echo "apply_patches: $patch_file"
    if ! patch -d "$out" -p1 --no-backup-if-mismatch --quiet < "$patch_file"; then
        echo "apply_patches: FAIL $patch_file does not apply"
        exit 1
    fi
done

# Point design.json at the copy, since sign-off reads its paths from the project's root
python3 - "$out" <<'PYTHON' || exit 1
import json, sys
out = sys.argv[1]
path = f"{out}/design.json"
design = json.load(open(path))
copied = lambda name: f"{out}/{name}" if name.startswith(("rtl/", "tb/")) else name
design["files"] = [copied(name) for name in design["files"]]
design["bench"]["files"] = [copied(name) for name in design["bench"]["files"]]
design["model"] = copied(design["model"])
with open(path, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
print(f"apply_patches: {len(design['files'])} RTL files and {len(design['bench']['files'])} bench files in {path}")
PYTHON
