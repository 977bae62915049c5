#!/usr/bin/env bash
# SRAM controller testbench runs, then the same bench against planted faults.
# Usage: tb/sram/run_tests.sh RESULT_FILE
#
# A normal run passes when it prints its summary with no failure and no FAIL
# line. A fault run passes only when it fails with a FAIL line of its own
# checker, and a fault whose text is not found in the RTL counts as failed.

set -u

result=$1
build=build/sram/test
mkdir -p "$build" "$(dirname "$result")"
rm -f "$result"

rtl_files="rtl/sram/tm_sram_controller.v rtl/sram/tm_sram_output_pin.v rtl/sram/tm_sram_data_pin.v
  rtl/common/async_fifo.v rtl/common/sync_bit.v rtl/common/pulse_sync.v"
bench_files="tb/sram/tb_sram.v tb/sram/tb_sram_model.v sim/ecp5/ODDRX1F.v"

passed=0
failed=0

note() {
    echo "$1" | tee -a "$result"
}

# run NAME EXPECTED DIRECTORY PARAMETERS...
# EXPECTED is empty for a run that must pass, DIRECTORY is - for the RTL itself.
run() {
    local name=$1 expected=$2 directory=$3
    shift 3
    local log=$build/$name.log
    local files=$rtl_files
    if [ "$directory" != "-" ]; then
        files=""
        for file in $rtl_files; do
            files="$files $directory/$(basename "$file")"
        done
    fi
    if ! iverilog -g2012 -o "$build/$name.vvp" "$@" $bench_files $files > "$log" 2>&1; then
        note "FAIL $name: does not compile, see $log"
        failed=$((failed + 1))
        return
    fi
    timeout 1200 vvp -n "$build/$name.vvp" >> "$log" 2>&1
    local summary
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    if [ -z "$summary" ]; then
        note "FAIL $name: no summary line, see $log"
        failed=$((failed + 1))
        return
    fi
    local run_failed=${summary#*, }
    run_failed=${run_failed%% failed}
    if [ -z "$expected" ]; then
        if [ "$run_failed" -eq 0 ] && ! grep -q '^FAIL' "$log"; then
            note "$name: $summary ($(grep '^efficiency' "$log" | cut -c1-60))"
            passed=$((passed + 1))
        else
            note "FAIL $name: $summary, see $log"
            grep '^FAIL' "$log" | head -n 5 | tee -a "$result"
            failed=$((failed + 1))
        fi
    elif grep '^FAIL' "$log" | grep -qF "$expected"; then
        note "$name: failed as planted ($(grep '^FAIL' "$log" | grep -F "$expected" | head -n 1 | cut -c1-70))"
        passed=$((passed + 1))
    else
        note "FAIL $name: no FAIL line with '$expected', see $log"
        failed=$((failed + 1))
    fi
}

# plant NAME EXPECTED FILE OLD NEW: copy of the RTL with one line changed
plant() {
    local name=$1 expected=$2 file=$3 old=$4 new=$5
    local directory=$build/fault_$name
    rm -rf "$directory"
    mkdir -p "$directory"
    cp $rtl_files "$directory/"
    if ! OLD="$old" NEW="$new" python3 - "$directory/$file" <<'EOF'
import os, sys
path = sys.argv[1]
text = open(path).read()
old, new = os.environ["OLD"], os.environ["NEW"]
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
EOF
    then
        note "FAIL fault_$name: text to change not found once in $file"
        failed=$((failed + 1))
        return
    fi
    run "fault_$name" "$expected" "$directory" -Ptb_sram.SCALE=1
}

# Normal runs: both timing corners, two seeds each
run slow_seed1 "" - -Ptb_sram.CORNER=0 -Ptb_sram.SEED=1 -Ptb_sram.SCALE=3
run fast_seed2 "" - -Ptb_sram.CORNER=1 -Ptb_sram.SEED=2 -Ptb_sram.SCALE=3
run slow_seed3 "" - -Ptb_sram.CORNER=0 -Ptb_sram.SEED=3 -Ptb_sram.SCALE=1
run fast_seed4 "" - -Ptb_sram.CORNER=1 -Ptb_sram.SEED=4 -Ptb_sram.SCALE=1

# Planted faults, one per checker
plant data "data: read does not return" tm_sram_controller.v \
    "2'd1: assembled[71:36]  <= read_word;" "2'd1: assembled[107:72] <= read_word;"
plant order "order: response index" tm_sram_controller.v \
    "assign spill_response_index = {4{response[159:145]}};" \
    "assign spill_response_index = {4{response[159:145] ^ 15'd1}};"
plant epoch "epoch: response with a stale epoch" tm_sram_controller.v \
    "assign spill_response_epoch = {4{response[144]}};" "assign spill_response_epoch = {4{~response[144]}};"
plant efficiency "efficiency: below the target" tm_sram_controller.v \
    "wire issue      = head_valid && !reset && !turnaround && room;

    // Same as issue in the last word, where neither the turnaround nor the
    // response room can hold a record, and kept short because it enables
    // the 163 bits of the FIFO output register.
    assign head_pop = word == 2'd3 && head_valid && !reset;" \
    "wire issue      = head_valid && !reset && !turnaround && room && !issued;
    assign head_pop = word == 2'd3 && issue;"
plant ready_in_reset "reset: request ready during a core reset" tm_sram_controller.v \
    "wire take = request_fifo_ready && !restart_pending && spill_request_valid[grant];" \
    "wire take = (request_fifo_ready || rst_core) && !restart_pending && spill_request_valid[grant];"
plant first_after_reset "reset: no transfer in the first ready cycle" tm_sram_controller.v \
    "restart_pending <= 1'b0;" "restart_pending <= 1'b1;"
plant contention "sram timing: bus contention" tm_sram_controller.v \
    "wire turnaround = first_word && issued && head_write != last_write;" \
    "wire turnaround = 1'b0;"
plant dropped_record "complete: no progress" tm_sram_controller.v \
    "assign record_done = tag_valid && tag_word == 2'd3;" \
    "assign record_done = tag_valid && tag_word == 2'd3 && tag_id[17:16] != 2'd3;"
plant status "status: burst pulses differ" tm_sram_controller.v \
    "status_burst      <= issue && first_word && !issued;" "status_burst      <= issue && first_word;"
plant clock_phase "sram timing: control" tm_sram_controller.v \
    "        .D0   (1'b0),
        .D1   (1'b1)," "        .D0   (1'b1),
        .D1   (1'b0),"
run fault_capture_90_degrees "data: read does not return" - -Ptb_sram.SCALE=1 -Ptb_sram.CAPTURE_PHASE=2.0
run fault_capture_4500ps "sram timing: data hold" - -Ptb_sram.SCALE=1 -Ptb_sram.CAPTURE_PHASE=4.5

note "test-sram: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
