#!/usr/bin/env bash
set -eo pipefail

fail() {
    echo "FAIL $*"
    exit 1
}

if [ $# -ne 2 ]; then
    fail "usage: recover_release.sh PATCH FOLDER"
fi
patch_file=$1
folder=$2
test -f "$patch_file" || fail "no patch $patch_file"
test ! -e "$folder" || fail "$folder exists already"

# FILE LIST
# The list in the header of the patch is read up to the first diff.
header=$(sed '/^diff --git /q' "$patch_file")
listed=$(grep -E '^# [0-9a-f]{64}  [^ ]' <<< "$header" | cut -c3- || true)
count=$(sed -n 's/^Files: \([0-9][0-9]*\)$/\1/p' <<< "$header")
test -n "$listed" || fail "$patch_file lists no file of the release"
test -n "$count" || fail "$patch_file has no line with the count of its files"
test "$(wc -l <<< "$listed")" -eq "$count" || fail "$patch_file lists $(wc -l <<< "$listed") files, its header $count"
names=$(cut -c67- <<< "$listed" | sort)

# COPY
# The listed files as the checkout has them, and the files that the patch
# adds, which taking it out deletes again
added=$(sed -n 's|^+++ b/||p' "$patch_file")
mkdir -p "$folder"
sort -u <<< "$names"$'\n'"$added" | while read -r path; do
    if [ -n "$path" ] && [ -f "$path" ]; then
        cp --parents -- "$path" "$folder/"
    fi
done

# PATCH TAKEN OUT
# No fuzz and no questions. A hunk that patch finds elsewhere in its file
# leaves the lines between in their new form, which the hashes below catch.
log=$folder.patch.log
if ! patch --reverse --force --fuzz=0 --no-backup-if-mismatch --reject-file=- -p1 -d "$folder" \
        < "$patch_file" > "$log" 2>&1; then
    grep -v '^patching file ' "$log" || true
    fail "$patch_file no longer comes out of this checkout cleanly; write it again from git (make release-1.4-patch)"
fi
rm -f "$log"

# HASHES
if ! (cd "$folder" && sha256sum --check --strict --quiet) <<< "$listed"; then
    fail "the recovered files differ from those listed in $patch_file; write it again from git (make release-1.4-patch)"
fi
found=$(cd "$folder" && find . -type f -printf '%P\n' | sort)
if [ "$found" != "$names" ]; then
    diff <(echo "$names") <(echo "$found") | sed -n 's/^[<>] //p' | sed 's/^/unlisted or missing: /'
    fail "$folder does not hold exactly the $count files listed in $patch_file"
fi
echo "PASS $folder holds the $count files listed in $patch_file, each with its SHA-256"
