#!/usr/bin/env bash
# Hand-off check
set -uo pipefail

if [ $# -ne 4 ]; then
    echo "handoff_check: ERROR usage: handoff_check.sh HANDOFF_DIR KIT_SOURCE WORK_DIR JOBS"
    exit 2
fi
# Name the folders in messages as the caller gave them, relative to the
# checkout, and work on their absolute paths
folder_name=$1
work_name=$3
folder=$(realpath -m "$1")
kit_source=$2
work=$(realpath -m "$3")
jobs=$4
scripts=$(realpath "$(dirname "$0")")
partition=ring_stop
top=chambal_rsb
levels="$partition $top"
corners="slow typical fast"
withdrawn=fakeregfile_128x64

failures=0
errors=0
fail() {
    echo "handoff_check: FAIL $*"
    failures=$((failures + 1))
}
error() {
    echo "handoff_check: ERROR $*"
    errors=$((errors + 1))
}
finish() {
    if [ $failures -gt 0 ] || [ $errors -gt 0 ]; then
        echo "handoff_check: FAIL $failures failures and $errors errors in $folder_name"
        exit 1
    fi
    echo "handoff_check: PASS $folder_name"
    exit 0
}

# Start from an empty scratch folder
echo "handoff_check: $folder_name, scratch folder $work_name"
if [ ! -d "$folder" ]; then
    error "$folder is not a folder"
    finish
fi
rm -rf "$work"
mkdir -p "$work/logs" "$work/timing" "$work/views"

# Check that every view is there
expected="kit/setup_kit.sh MANIFEST.txt $partition/$partition.sdc $top/${top}_corridor.txt"
for level in $levels; do
    expected+=" $level/$level.gds $level/$level.lef $level/$level.v $level/${level}_pin_order.txt"
    for corner in $corners; do
        expected+=" $level/${level}_$corner.lib $level/${level}_$corner.spef"
    done
    for mode in func shift; do
        for corner in $corners; do
            expected+=" $level/${level}_${mode}_$corner.sdc"
        done
    done
done
present=0
for file in $expected; do
    if [ -s "$folder/$file" ]; then
        present=$((present + 1))
    else
        fail "$file is missing or empty"
    fi
done
echo "handoff_check: $present of $(wc -w <<< "$expected") expected files present"
[ $failures -eq 0 ] || finish

# Check the manifest against the folder
listed=0
while read -r file bytes sha; do
    case "$file" in "#"*|"") continue ;; esac
    if [ -z "$sha" ] || ! [[ "$bytes" =~ ^[0-9]+$ ]]; then
        error "cannot read the manifest line '$file $bytes $sha'"
        continue
    fi
    listed=$((listed + 1))
    if [ ! -f "$folder/$file" ]; then
        fail "MANIFEST.txt lists $file, which is missing"
    elif [ "$(stat -c %s "$folder/$file")" != "$bytes" ] || [ "$(sha256sum "$folder/$file" | cut -d ' ' -f 1)" != "$sha" ]; then
        fail "$file differs from its MANIFEST.txt entry"
    fi
done < "$folder/MANIFEST.txt"
while read -r file; do
    grep -q "^$file " "$folder/MANIFEST.txt" || fail "$file is not in MANIFEST.txt"
done < <(cd "$folder" && find . -type f ! -name MANIFEST.txt | sed 's|^\./||')
echo "handoff_check: MANIFEST.txt lists $listed files"

# Make the kit copy with the hand-off's own setup script
echo "handoff_check: kit copy from $kit_source"
if bash "$folder/kit/setup_kit.sh" "$kit_source" "$work/kit/asap7" > "$work/logs/kit.log" 2>&1; then
    tail -n 1 "$work/logs/kit.log" | sed 's/^/handoff_check: /'
else
    error "kit/setup_kit.sh failed, see $work/logs/kit.log"
    finish
fi

# Look for any view of the withdrawn macro: files, netlist cells, Liberty
# cells, LEF macros and GDS structures. The setup script names it on purpose.
echo "handoff_check: looking for $withdrawn"
while read -r file; do
    [ -n "$file" ] && fail "file $file is a view of $withdrawn"
done < <(find "$folder" "$work/kit" -iname "*${withdrawn}*")
while read -r file; do
    [ -z "$file" ] && continue
    [ "$file" = "$folder/kit/setup_kit.sh" ] && continue
    fail "$file names $withdrawn: $(grep -a -i -m 1 -o -- ".\{0,30\}$withdrawn.\{0,10\}" "$file" | head -n 1 | tr -c -d '[:print:]')"
done < <(grep -r -l -a -i -- "$withdrawn" "$folder" "$work/kit")
for level in $levels; do
    inner=""
    [ $level = $top ] && inner=$partition
    python3 - "$folder/$level/$level.gds" "$level" "$withdrawn" "$inner" > "$work/logs/${level}_gds.log" 2>&1 <<'EOF'
import sys
import klayout.db

path, name, withdrawn, inner = sys.argv[1:]
layout = klayout.db.Layout()
layout.read(path)
names = [cell.name for cell in layout.each_cell()]
top = layout.top_cell()
print(f"handoff_check: {name}.gds top cell {top.name}, {len(names)} structures")
failed = False
if top.name != name:
    print(f"handoff_check: FAIL {name}.gds has the top cell {top.name}")
    failed = True
for cell in names:
    if cell.lower() == withdrawn.lower():
        print(f"handoff_check: FAIL {name}.gds holds the structure {cell}")
        failed = True
if inner and inner not in names:
    print(f"handoff_check: FAIL {name}.gds holds no structure {inner}")
    failed = True
sys.exit(1 if failed else 0)
EOF
    status=$?
    grep '^handoff_check:' "$work/logs/${level}_gds.log"
    if [ $status -eq 1 ]; then
        failures=$((failures + $(grep -c '^handoff_check: FAIL' "$work/logs/${level}_gds.log")))
    elif [ $status -ne 0 ]; then
        error "cannot read $level.gds, see $work/logs/${level}_gds.log"
    fi
done

# Read each level's abstract and its timing view of each corner
for level in $levels; do
    HANDOFF_DIR=$folder HANDOFF_KIT=$work/kit/asap7 HANDOFF_LEVEL=$level HANDOFF_PARTITION=$partition HANDOFF_WORK=$work \
        openroad -no_init -no_splash -threads 1 -exit "$scripts/handoff_check.tcl" > "$work/logs/${level}_views.log" 2>&1
    status=$?
    grep '^handoff_check:' "$work/logs/${level}_views.log"
    if [ $status -eq 1 ]; then
        failures=$((failures + 1))
    elif [ $status -ne 0 ]; then
        error "cannot read the views of $level, see $work/logs/${level}_views.log"
    fi
done

# Check that the top's abstract and GDS leave the monitor corridor and the
# keep-out open on the corridor's layer, as its description states
python3 "$scripts/handoff_corridor.py" "$folder/$top/${top}_corridor.txt" "$folder/$top/$top.lef" "$folder/$top/$top.gds" \
    "$work/kit/asap7/KLayout/asap7.lyt" "$top" > "$work/logs/corridor.log" 2>&1
status=$?
grep '^handoff_check:' "$work/logs/corridor.log"
if [ $status -eq 1 ]; then
    failures=$((failures + 1))
elif [ $status -ne 0 ]; then
    error "cannot check the corridor, see $work/logs/corridor.log"
fi

# Time each level at each corner in each mode, one session each, from the
# folder's netlist, parasitics and written constraints. The top is linked
# against the partition's abstract and timing views. The partition's flow
# constraints are read as a mode of their own.
run_timing() {
    local level=$1 mode=$2 corner=$3 sdc=$4
    local name=$level.$mode.$corner
    HANDOFF_DIR=$folder HANDOFF_KIT=$work/kit/asap7 HANDOFF_LEVEL=$level HANDOFF_PARTITION=$partition \
    HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_SDC=$folder/$level/$sdc \
    HANDOFF_RESULT=$work/timing/$name.txt HANDOFF_PORTS=$work/timing/$name.ports \
        openroad -no_init -no_splash -threads 1 -exit "$scripts/handoff_timing.tcl" > "$work/timing/$name.log" 2>&1
    echo "$?" > "$work/timing/$name.status"
    grep '^handoff_timing:' "$work/timing/$name.log"
}
export -f run_timing
export folder work partition scripts
sessions=""
for level in $levels; do
    for corner in $corners; do
        for mode in func shift; do
            sessions+="$level $mode $corner ${level}_${mode}_$corner.sdc"$'\n'
        done
        [ $level = $partition ] && sessions+="$level flow $corner $partition.sdc"$'\n'
    done
done
echo "handoff_check: $(grep -c . <<< "$sessions") timing sessions, $jobs at a time"
printf '%s' "$sessions" | xargs -P "$jobs" -L 1 bash -c 'run_timing "$@"' _
while read -r level mode corner sdc; do
    name=$level.$mode.$corner
    if [ "$(cat "$work/timing/$name.status" 2>/dev/null)" != 0 ] || [ ! -s "$work/timing/$name.txt" ]; then
        error "$level in mode $mode at the $corner corner did not time, see $work/timing/$name.log"
        grep -h '^handoff_timing: ERROR' "$work/timing/$name.log" | sed 's/^/handoff_check:   /'
    fi
done <<< "$(printf '%s' "$sessions")"

# Count every warning of the readers as a fault, because a name that the
# parasitics or the constraints cannot find is only warned about
for log in "$work"/logs/*_views.log "$work"/timing/*.log; do
    warnings=$(grep -c -E '^\[(WARNING|ERROR)' "$log")
    if [ "$warnings" -gt 0 ]; then
        fail "$warnings warnings in $log, such as: $(grep -m 1 -E '^\[(WARNING|ERROR)' "$log" | cut -c 1-160)"
    fi
done

# Hold the pin order, the abstract, the netlist and every timing view to
# the same signal pins, and the pin order's supplies to the abstract's
for level in $levels; do
    order=$folder/$level/${level}_pin_order.txt
    awk -v signals="$work/$level.order_pins.txt" -v supplies="$work/$level.order_supplies.txt" '
        /^#/ || NF == 0 { next }
        NF != 6 || $2 !~ /^(input|output|inout)$/ { print "unparsed: " $0; next }
        $3 == "grid" { print $1, $2 > supplies; next }
        $3 ~ /^(west|north|east|south)$/ { print $1, $2 > signals; next }
        { print "unparsed: " $0 }
    ' "$order" > "$work/logs/${level}_order.log"
    if grep -q '^unparsed' "$work/logs/${level}_order.log"; then
        error "cannot read $(grep -c '^unparsed' "$work/logs/${level}_order.log") lines of ${level}_pin_order.txt, such as '$(grep -m 1 '^unparsed' "$work/logs/${level}_order.log" | cut -c 11-)'"
        continue
    fi
    for list in order_pins order_supplies; do
        touch "$work/$level.$list.txt"
        LC_ALL=C sort -o "$work/$level.$list.txt" "$work/$level.$list.txt"
    done
    views="lef_pins:${level}.lef"
    for corner in $corners; do
        views+=" ${corner}_lib_pins:${level}_$corner.lib"
    done
    if [ -s "$work/timing/$level.func.slow.ports" ]; then
        cp "$work/timing/$level.func.slow.ports" "$work/$level.netlist_pins.txt"
        views+=" netlist_pins:$level.v"
    else
        error "no port list of $level.v"
    fi
    agreed=0
    for entry in $views; do
        IFS=: read -r list label <<< "$entry"
        if [ ! -f "$work/$level.$list.txt" ]; then
            error "no pin list from $label"
            continue
        fi
        LC_ALL=C sort -o "$work/$level.$list.txt" "$work/$level.$list.txt"
        if cmp -s "$work/$level.order_pins.txt" "$work/$level.$list.txt"; then
            agreed=$((agreed + 1))
        else
            fail "$label and ${level}_pin_order.txt differ in their signal pins:"
            diff "$work/$level.order_pins.txt" "$work/$level.$list.txt" | grep '^[<>]' | head -n 10 \
                | sed -e "s/^</handoff_check:   only in the pin order:/" -e "s/^>/handoff_check:   only in $label:/"
        fi
    done
    LC_ALL=C sort -o "$work/$level.lef_supplies.txt" "$work/$level.lef_supplies.txt" 2>/dev/null
    if cmp -s "$work/$level.order_supplies.txt" "$work/$level.lef_supplies.txt"; then
        supplies=$(awk '{print $1}' "$work/$level.order_supplies.txt" | tr '\n' ' ')
    else
        fail "$level.lef and ${level}_pin_order.txt differ in their supply pins"
        supplies="differ"
    fi
    echo "handoff_check: $level $(wc -l < "$work/$level.order_pins.txt") signal pins in the pin order, the same in $agreed of" \
        "$(wc -w <<< "$views") views; supplies ${supplies% }"
done

# Report each level's worst slacks on the hand-off views, and state the
# top's difference from the flat timing across the hierarchy, which times
# setup at the slow corner and hold at the fast one
printf 'handoff_check: %-12s %-6s %-8s %10s %10s\n' level mode corner "setup ps" "hold ps"
for level in $levels; do
    for mode in func shift flow; do
        for corner in $corners; do
            result=$work/timing/$level.$mode.$corner.txt
            [ -s "$result" ] || continue
            read -r _ _ _ _ setup _ hold < "$result"
            printf 'handoff_check: %-12s %-6s %-8s %10.3f %10.3f\n' $level $mode $corner \
                "$(awk -v value="$setup" 'BEGIN {print value * 1000}')" "$(awk -v value="$hold" 'BEGIN {print value * 1000}')"
        done
    done
done
# Time the top on the partition's timing views and flat, with the netlists
# and parasitics of both levels, in each mode at each corner, with the top's
# written constraints in both, so that both see the same budgets. The views
# may nowhere give a partition pin more than 2 ps more setup or hold slack
# than flat timing, except where flat timing leaves it more than 50 ps.
kit_libs() {
    local code=$1 vt group
    for vt in R L SL; do
        for group in AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 SEQ_%_nldm_220123 SIMPLE_%_nldm_211120; do
            printf '%s ' "$work/kit/asap7/lib/NLDM/asap7sc7p5t_${group/\%/${vt}VT_$code}.lib"
        done
    done
    printf '%s %s' "$work/kit/asap7/lib/NLDM/fakeregfile_64x64.lib" "$work/kit/asap7/lib/NLDM/fakeregfile_32x46.lib"
}
run_views() {
    local method=$1 mode=$2 corner=$3 code=$4
    local name=$method.$mode.$corner
    VIEWS_METHOD=$method VIEWS_MODE=$mode VIEWS_CORNER=$corner VIEWS_PARTITION=$partition VIEWS_TOP=$top \
    VIEWS_SDC=$folder/$top/${top}_${mode}_$corner.sdc VIEWS_RESULT=$work/views/$name.txt VIEWS_LIBS="$(kit_libs "$code")" \
    VIEWS_PARTITION_LIB=$folder/$partition/${partition}_$corner.lib \
    VIEWS_PARTITION_NETLIST=$folder/$partition/$partition.v VIEWS_PARTITION_SPEF=$folder/$partition/${partition}_$corner.spef \
    VIEWS_TOP_NETLIST=$folder/$top/$top.v VIEWS_TOP_SPEF=$folder/$top/${top}_$corner.spef \
        sta -no_splash -threads 1 -exit "$scripts/views_compare.tcl" > "$work/views/$name.log" 2>&1
    echo "$?" > "$work/views/$name.status"
}
export -f run_views kit_libs
export top
sessions=""
for mode in func shift; do
    for entry in slow:SS typical:TT fast:FF; do
        for method in views flat; do
            sessions+="$method $mode ${entry%%:*} ${entry##*:}"$'\n'
        done
    done
done
echo "handoff_check: $top on the partition's views against flat timing, $(grep -c . <<< "$sessions") sessions, $jobs at a time"
printf '%s' "$sessions" | xargs -P "$jobs" -L 1 bash -c 'run_views "$@"' _
compared=1
while read -r method mode corner code; do
    name=$method.$mode.$corner
    if [ "$(cat "$work/views/$name.status" 2>/dev/null)" != 0 ] || [ ! -s "$work/views/$name.txt" ]; then
        error "$top on the $method in mode $mode at the $corner corner did not time, see $work/views/$name.log"
        grep -h '^views_compare: ERROR' "$work/views/$name.log" | sed 's/^/handoff_check:   /'
        compared=0
    fi
done <<< "$(printf '%s' "$sessions")"
# The kit's Liberty brings warning 1212 (timing groups from output ports) in
# every session; any other warning of the timer is a fault.
for log in "$work"/views/*.log; do
    warnings=$(grep -E '^(Warning|Error)' "$log" | grep -c -v '^Warning 1212:')
    if [ "$warnings" -gt 0 ]; then
        fail "$warnings warnings in $log, such as: $(grep -E '^(Warning|Error)' "$log" | grep -v -m 1 '^Warning 1212:' | cut -c 1-160)"
    fi
done
if [ $compared -eq 1 ]; then
    python3 "$scripts/views_compare.py" "$work/views" "func shift" "slow typical fast" 2 50 > "$work/logs/views_compare.log" 2>&1
    status=$?
    sed 's/^views_compare:/handoff_check:/' "$work/logs/views_compare.log"
    if [ $status -eq 1 ]; then
        failures=$((failures + 1))
    elif [ $status -ne 0 ]; then
        error "cannot compare the views with flat timing, see $work/logs/views_compare.log"
    fi
fi

finish
