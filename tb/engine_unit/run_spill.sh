#!/usr/bin/env bash
# Queue manager spill cases in Verilator, then the same bench against planted
# faults, each of which must fail with its own FAIL line. Icarus runs this
# design at a few thousand cycles a second, and the two cases of 32,768 pairs
# (r7, s5) need about 50 million cycles each, so they run only in full mode.
# Usage: tb/engine_unit/run_spill.sh RESULT_FILE WORK_DIRECTORY short|full
# The script calls itself as run_spill.sh plant FAULT_DIRECTORY for each fault.
set -u

bench=tb/engine_unit/tb_queue_spill.v
rtl_files="rtl/common/secded_encode.v rtl/common/secded_decode.v $(ls rtl/engine/*.v)"

# build DIRECTORY FILES...
build() {
    local directory=$1
    shift
    verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
        --top-module tb_queue_spill -Mdir "$directory/obj" -o tb_queue_spill "$bench" tb/engine_unit/tb_spill_sram.v "$@" \
        > "$directory/build.log" 2>&1
}

plant() {
    local directory=$1
    local name case_name expected file
    name=$(cat "$directory/name")
    case_name=$(cat "$directory/case")
    expected=$(cat "$directory/expect")
    file=$(cat "$directory/file")
    rm -rf "$directory/rtl" "$directory/obj" "$directory/verdict"
    mkdir -p "$directory/rtl"
    cp $rtl_files "$directory/rtl/"
    if ! python3 -c '
import sys
path, old, new = sys.argv[1], open(sys.argv[2]).read(), open(sys.argv[3]).read()
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
' "$directory/rtl/$file" "$directory/old" "$directory/new"
    then
        echo "FAIL fault_$name: text to change not found once in $file" > "$directory/verdict"
        return
    fi
    if ! build "$directory" "$directory"/rtl/*.v; then
        echo "FAIL fault_$name: does not build, see $directory/build.log" > "$directory/verdict"
        return
    fi
    local stop=""
    [ "${case_name#* }" = stop ] && stop=+first_failure
    timeout 900 "$directory/obj/tb_queue_spill" "+case=${case_name%% *}" $stop > "$directory/run.log" 2>&1
    if grep '^FAIL' "$directory/run.log" | grep -qF "$expected"; then
        echo "fault_$name: failed as planted ($(grep '^FAIL' "$directory/run.log" | grep -F "$expected" | head -n 1 | cut -c1-70))" \
            > "$directory/verdict"
    else
        echo "FAIL fault_$name: no FAIL line with '$expected', see $directory/run.log" > "$directory/verdict"
    fi
}

if [ "${1:-}" = plant ]; then
    plant "$2"
    exit 0
fi

result=$1
work=$2
mode=$3
target=test-spill
cases="basic r6 r3 capacity"
if [ "$mode" = full ]; then
    target=run-spill
    cases="basic r6 r3 capacity r7 s5"
fi
mkdir -p "$work" "$(dirname "$result")"
rm -f "$result"

passed=0
failed=0

note() {
    echo "$1" | tee -a "$result"
}

# Clean run of every case

mkdir -p "$work/clean"
if ! build "$work/clean" $rtl_files; then
    note "FAIL clean: does not build, see $work/clean/build.log"
    failed=$((failed + 1))
else
    for case_name in $cases; do
        log=$work/clean/$case_name.log
        timeout 1800 "$work/clean/obj/tb_queue_spill" "+case=$case_name" > "$log" 2>&1
        summary=$(grep -E '^tb_queue_spill: [0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
        if [ -n "$summary" ] && [ "${summary##*, }" = "0 failed" ] && ! grep -q '^FAIL' "$log"; then
            note "$case_name: ${summary#*: }"
            passed=$((passed + 1))
        else
            note "FAIL $case_name: ${summary:-no summary}, see $log"
            grep '^FAIL' "$log" | head -n 5 | tee -a "$result"
            failed=$((failed + 1))
        fi
    done
fi

# Planted faults
# Each fault is a block of a name, a case, the expected FAIL text, a file,
# the text to change and its replacement, and the blocks are split into
# directories first. A case marked "stop" ends at its first failure, because
# the fault would hang the checks after it. The builds run three at a time.

cat > "$work/faults.txt" <<'LIST'
name group
case r6
expect lone write held in its group
file tm_spill_log.v
old
    wire group_ready = draining ||
new
    wire group_ready = 1'b1 ||
----
name flush
case r6
expect lone write flushed after 64 cycles
file tm_spill_log.v
old
 || age == FLUSH_AGE;
new
;
----
name reissue
case r3 stop
expect scan ends
file tm_spill_log.v
old
                issue <= done;
new
                issue <= issue;
----
name epoch
case r3
expect request with a stale epoch
file tm_spill_log.v
old
                epoch <= !epoch;
new
                epoch <= epoch;
----
name ring_match
case basic
expect scan hits exactly when a stored header matches
file tm_queue_manager.v
old
if (ring_judged && (taken_double || taken_match))
new
if (ring_judged && taken_double)
----
name delete
case r6
expect third spilled header taken once only
file tm_queue_manager.v
old
                RING_TAKE:
                    if (ring_take) begin
                        map_valid <= 1'b1;
                        map_walk <= 1'b0;
                        map_deleted <= 1'b1;
new
                RING_TAKE:
                    if (ring_take) begin
                        map_valid <= 1'b1;
                        map_walk <= 1'b0;
                        map_deleted <= 1'b0;
----
name head_skip
case basic
expect deleted records at the ring head passed over
file tm_queue_manager.v
old
                    head_step = map_result;
new
                    head_step = head;
----
name move_source
case capacity
expect live count agrees with the deleted map while records move
file tm_queue_manager.v
old
                        map_deleted <= 1'b1;
                        map_position <= move_read;
new
                        map_deleted <= 1'b0;
                        map_position <= move_read;
----
name full_trigger
case capacity stop
expect full ring with one deleted record compacts
file tm_queue_manager.v
old
(occupied == RING && dead != 0)
new
1'b0
----
name catch_up
case s5
expect ring dense after compaction
file tm_queue_manager.v
old
chasing_tail <= unread_step <= CATCH_UP;
new
chasing_tail <= 1'b0;
----
name count
case basic
expect count port saturates as specified
file tm_queue_manager.v
old
stored >= TOP - 16'd2 ? TOP - 16'd2
new
stored >= TOP - 16'd1 ? TOP - 16'd1
----
name single
case r6
expect one flipped bit corrected
file tm_queue_manager.v
old
wire ring_single_seen = answer_valid &&
new
wire ring_single_seen = 1'b0 &&
----
name return
case basic
expect scan takes the oldest matching header
file tm_queue_manager.v
old
                    head_step = ring_position + 1'b1;
new
                    head_step = head;
----
name return_lost
case r6
expect return group drops a lost record
file tm_queue_manager.v
old
if (return_valid && !return_stop && (taken_double || !list_append_ready)) begin
new
if (return_valid && !return_stop && !list_append_ready) begin
----
name full_return
case capacity stop
expect scan ends
file tm_queue_manager.v
old
(group_room || store_blocked
new
(group_room
LIST

rm -rf "$work"/fault_*
python3 - "$work/faults.txt" "$work" "$cases" <<'PY'
import os, sys
blocks = open(sys.argv[1]).read().split("\n----\n")
for block in blocks:
    lines = block.strip("\n").split("\n")
    fields = {}
    for key in ("name", "case", "expect", "file"):
        line = lines.pop(0)
        assert line.startswith(key + " "), line
        fields[key] = line[len(key) + 1:]
    assert lines.pop(0) == "old"
    split = lines.index("new")
    fields["old"] = "\n".join(lines[:split])
    fields["new"] = "\n".join(lines[split + 1:])
    if fields["case"].split()[0] not in sys.argv[3].split():
        continue
    directory = os.path.join(sys.argv[2], "fault_" + fields["name"])
    os.makedirs(directory, exist_ok=True)
    for key, value in fields.items():
        open(os.path.join(directory, key), "w").write(value)
PY

ls -d "$work"/fault_* | xargs -P 3 -I{} "$0" plant {}

for directory in "$work"/fault_*; do
    verdict=$(cat "$directory/verdict" 2>/dev/null || echo "FAIL $(basename "$directory"): no verdict")
    note "$verdict"
    case $verdict in
        FAIL*) failed=$((failed + 1)) ;;
        *) passed=$((passed + 1)) ;;
    esac
done

note "$target: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
