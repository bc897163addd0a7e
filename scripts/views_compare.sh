#!/bin/bash
# Compare views with a release's checksums

# Usage: scripts/views_compare.sh VIEWS_DIR SUMS RELEASE [PENDING [CHANGED...]].
# A name ending in "#shapes" stands for the file without its antenna
# lines. A file that differs only in those lines is an open miss where
# PENDING lists the key abstract_antenna, and a failure otherwise. A file
# named among CHANGED may differ, as a change of the design makes it do.
set -u
views=$1
sums=$2
release=$3
pending=${4:-}
shift $(( $# < 4 ? $# : 4 ))
changed=" $* "

if [ ! -s "$sums" ]; then
    echo "views-compare: FAIL no checksums in $sums"
    exit 1
fi

status=0
declare -A shapes_equal
while read -r sum name; do
    file=${name%#shapes}
    if [ ! -f "$views/$file" ]; then
        echo "views-compare: FAIL $file is missing from $views"
        status=1
        continue
    fi

    # Hash the whole file, or its lines other than the antenna properties
    if [ "$name" != "$file" ]; then
        found=$(grep -v '^ *ANTENNA' "$views/$file" | sha256sum | cut -d' ' -f1)
        what="$file without its antenna properties"
    else
        found=$(sha256sum < "$views/$file" | cut -d' ' -f1)
        what=$file
    fi

    if [ "$found" = "$sum" ]; then
        echo "views-compare: $what equals release $release's"
        [ "$name" != "$file" ] && shapes_equal[$file]=1
    elif [[ "$changed" == *" $file "* ]]; then
        echo "views-compare: $what differs from release $release's, as the change makes it"
    elif [ "$name" = "$file" ] && [ -n "${shapes_equal[$file]:-}" ] && [ -n "$pending" ] && \
            grep -q '^abstract_antenna ' "$pending"; then
        echo "views-compare: OPEN $file differs from release $release's in its antenna properties alone (abstract_antenna in $pending)"
    else
        echo "views-compare: FAIL $what differs from release $release's"
        status=1
    fi
done < "$sums"
exit $status
