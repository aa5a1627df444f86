#!/bin/bash
# Date every tracked file that has no local change by its last commit, so that
# make redoes a stage when its inputs' content has changed since the build and
# not because the checkout was laid anew.
set -euo pipefail
cd "$(dirname "$0")/.."
changed=$(git status --porcelain --untracked-files=no | cut -c4-)
count=0
declare -A seen
while IFS= read -r -d '' line; do
    case "$line" in
        "") continue ;;
    esac
    if [[ "$line" =~ ^[0-9]+$ ]]; then
        stamp=$line
        continue
    fi
    [ -e "$line" ] || continue
    grep -qxF "$line" <<< "$changed" && continue
    if [ -z "${seen[$line]+x}" ]; then
        seen[$line]=1
        touch -h -d "@$stamp" "$line"
        count=$((count + 1))
    fi
done < <(git log --format='%x00%ct%x00' --name-only -z HEAD | tr '\n' '\0')
echo "dated $count files by their last commit"
