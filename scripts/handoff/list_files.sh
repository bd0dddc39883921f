#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# list_files.sh: hand-off files with sizes and checksums
# ---------------------------------------------------------------------------
# Usage: list_files.sh FOLDER. Paths are given from FOLDER, and the list leaves out files.txt, its own name.

set -euo pipefail
folder=${1:?usage: list_files.sh FOLDER}
list=files.txt

cd "$folder"
printf '# %s\n' "Files of $(basename "$PWD"), written by scripts/handoff/list_files.sh"
printf '# %-38s %14s  %s\n' "File" "Bytes" "SHA-256"
find . -type f ! -name "$list" | sed 's|^\./||' | LC_ALL=C sort | while read -r path; do
    printf '  %-38s %14s  %s\n' "$path" "$(stat -c %s "$path")" "$(sha256sum "$path" | cut -d' ' -f1)"
done
