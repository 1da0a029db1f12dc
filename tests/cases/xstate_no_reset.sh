#!/bin/sh
# Bad input of the four-state check: a copy of the RTL in which the free queue's count of owed
# credits has lost its reset, so that qm_free_credit stays unknown: xstate_no_reset.sh DIR FILE...
set -e
out=$1
shift
mkdir -p "$out"
: > "$out/rtl.f"
for file in "$@"; do
    cp "$file" "$out/"
    echo "$out/$(basename "$file")" >> "$out/rtl.f"
done

line="owed <= 5'd16;"
if [ "$(grep -c "$line" "$out/free_queue.v")" != 1 ]; then
    echo "xstate_no_reset: free_queue.v has no single line '$line' to take out"
    exit 1
fi
sed -i "/$line/d" "$out/free_queue.v"
echo "xstate_no_reset: the reset of owed taken out of $out/free_queue.v"
