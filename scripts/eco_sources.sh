#!/usr/bin/env bash
# Sources of the ECO
# Copies the RTL, the testbench and the design description into a folder, applies the ECO's
# patches there and points the copied description at the patched files.
set -euo pipefail

folder=${1:?folder}
shift
patches=("$@")

rm -rf "$folder"
mkdir -p "$folder"
cp -r rtl tb design.json "$folder/"

# apply each patch exactly, or stop
for patch in "${patches[@]}"; do
  echo "eco sources: $patch"
  patch -d "$folder" -p1 --batch --fuzz=0 --no-backup-if-mismatch --quiet < "$patch"
done

# name the patched files in the description, paths from the project's root
python3 - "$folder" <<'PY'
import json, sys
folder = sys.argv[1]
with open(f"{folder}/design.json") as file:
    design = json.load(file)
moved = lambda path: f"{folder}/{path}" if path.startswith(("rtl/", "tb/")) else path
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
with open(f"{folder}/design.json", "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
PY
echo "eco sources: $(ls "$folder"/rtl | wc -l) RTL files and $(ls "$folder"/tb | wc -l) testbench files in $folder"
