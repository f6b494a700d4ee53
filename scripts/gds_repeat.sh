#!/usr/bin/env bash
# Write a GDS twice from the same database and compare the checksums
#
# Usage: gds_repeat.sh NAME GDS WORK_DIR COMMAND...
# COMMAND writes GDS again from the database that GDS was written from. The
# check keeps the file as it was, runs the command twice, compares each
# write's SHA-256 with the kept file's, and puts the kept file back.
set -uo pipefail

if [ $# -lt 4 ]; then
    echo "gds_repeat: ERROR usage: gds_repeat.sh NAME GDS WORK_DIR COMMAND..."
    exit 2
fi
name=$1
gds=$2
work=$3
shift 3
if [ ! -s "$gds" ]; then
    echo "gds_repeat: ERROR $name: $gds is missing"
    exit 2
fi
mkdir -p "$work"
kept=$work/$name.kept.gds
cp -p "$gds" "$kept" || { echo "gds_repeat: ERROR $name: cannot keep $gds"; exit 2; }
first=$(sha256sum "$kept" | cut -d ' ' -f 1)
echo "gds_repeat: $name: $(basename "$gds") as built, sha256 $first"

status=0
for write in 1 2; do
    if ! "$@" > "$work/$name.write$write.log" 2>&1; then
        echo "gds_repeat: ERROR $name: write $write failed, see $work/$name.write$write.log"
        status=2
        break
    fi
    if [ ! -s "$gds" ]; then
        echo "gds_repeat: ERROR $name: write $write left no $gds"
        status=2
        break
    fi
    again=$(sha256sum "$gds" | cut -d ' ' -f 1)
    echo "gds_repeat: $name: write $write, sha256 $again"
    if [ "$again" != "$first" ]; then
        cmp "$kept" "$gds" | sed "s|^|gds_repeat:   |"
        status=1
    fi
done

# Put the file as built back, whatever the writes gave
cp -p "$kept" "$gds" && rm -f "$kept" || { echo "gds_repeat: ERROR $name: cannot put $gds back"; exit 2; }
if [ $status -eq 1 ]; then
    echo "gds_repeat: FAIL $name: a write of the same database gave other bytes"
elif [ $status -eq 0 ]; then
    echo "gds_repeat: PASS $name: two writes of the same database, one checksum"
fi
exit $status
