#!/usr/bin/env bash
# ASAP7 run-time platform
set -euo pipefail

source_dir="${FLOW_HOME:?FLOW_HOME must name the flow installation}/platforms/asap7"
target_dir="${1:-build/platform/asap7}"
shift || true
keep_macros="$*"
withdrawn=fakeram7_256x256

if [[ ! -f "$source_dir/config.mk" ]]; then
    echo "make_platform: no ASAP7 platform at $source_dir" >&2
    exit 1
fi

# Copy the installed platform into a staging folder
staging="$target_dir.partial"
rm -rf "$staging"
mkdir -p "$(dirname "$target_dir")"
echo "make_platform: copying $source_dir"
cp -R "$source_dir" "$staging"
chmod -R u+w "$staging"

# Remove every view of the withdrawn macro
echo "make_platform: removing $withdrawn views"
find "$staging" -type f -name "$withdrawn.*" -print -delete | sed 's|^|  removed |'

# Drop the lines of text files that still name it
mentions=$(grep -rlI "$withdrawn" "$staging" || true)
for file in $mentions; do
    echo "  edited $file"
    sed -i "/$withdrawn/d" "$file"
done

# Keep only the named memories, when a list is given
if [[ -n "$keep_macros" ]]; then
    echo "make_platform: keeping only the memories $keep_macros"
    while IFS= read -r file; do
        name=$(basename "$file")
        name=${name%%.*}
        if [[ " $keep_macros " != *" $name "* ]]; then
            rm "$file"
            echo "  removed $file"
        fi
    done < <(find "$staging" -type f \( -name 'fakeram*' -o -name 'fakeregfile*' \))
    for name in $keep_macros; do
        for view in "lef/$name.lef" "lib/NLDM/$name.lib"; do
            [[ -f "$staging/$view" ]] || { echo "make_platform: no $view in the platform" >&2; exit 1; }
        done
    done
    others=$(find "$staging" -type f \( -name 'fakeram*' -o -name 'fakeregfile*' \) \
        | grep -v -E "/($(echo $keep_macros | tr ' ' '|'))\.[a-z]+$" || true)
    if [[ -n "$others" ]]; then
        echo "make_platform: other memories left:" >&2
        echo "$others" >&2
        exit 1
    fi
fi

# Refuse the copy if any 256x256 macro is left
leftover=$( { find "$staging" -name '*256x256*'; grep -rlI '256x256' "$staging" || true; } )
if [[ -n "$leftover" ]]; then
    echo "make_platform: 256x256 still named in:" >&2
    echo "$leftover" >&2
    exit 1
fi

# Swap the finished copy into place
rm -rf "$target_dir"
mv "$staging" "$target_dir"
echo "make_platform: $target_dir ready ($(find "$target_dir" -type f | wc -l) files)"
