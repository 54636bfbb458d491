#!/usr/bin/env bash
set -u
dir=${1:-constraints}
shopt -s nullglob
files=("$dir"/*.sdc)
if [ ${#files[@]} -eq 0 ]; then
    echo "FAIL clock_slew: no SDC file in $dir"
    exit 1
fi

# Continued lines are joined and comment lines dropped before the search.
limits=$(for file in "${files[@]}"; do
    sed -e ':a' -e '/\\$/{N;s/\\\n/ /;ba}' "$file" \
        | awk -v file="$file" '!/^[[:space:]]*#/ && /(^|[;[[:space:]])set_max_transition[[:space:]]/ \
              && /-clock_path/ { print file ": " $0 }'
done)

# No measurement of clock-path transitions exists in these checks, so a limit set in the
# constraints fails here rather than go unchecked.
if [ -n "$limits" ]; then
    echo "$limits"
    echo "FAIL clock_slew: $(echo "$limits" | wc -l) clock-path transition limits are set in $dir and none is measured"
    exit 1
fi
echo "PASS clock_slew: none of ${#files[@]} SDC files in $dir sets set_max_transition -clock_path, so no clock-path slew limit applies"
