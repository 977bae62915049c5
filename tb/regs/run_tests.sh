#!/usr/bin/env bash
# Runs the register block testbench and writes the result file of test-regs.
# Usage: tb/regs/run_tests.sh RESULT_FILE WORK_DIR
set -uo pipefail

result=$1
work=$2
mkdir -p "$work" "$(dirname "$result")"
rm -f "$result" "$work/failures.txt"

sources="tb/regs/tb_registers.v rtl/regs/tm_registers.v rtl/regs/tm_spi_slave.v
    rtl/regs/tm_snapshot_crossing.v rtl/regs/tm_core_statistics.v rtl/regs/tm_error_log.v
    rtl/common/sync_bit.v rtl/common/pulse_sync.v rtl/common/reset_sync.v"

# Two runs: the shipped log period, and a short one that lets the log wrap
# within a few milliseconds of simulated time.
names="default wrap"
declare -A options=([default]="" [wrap]="-P tb_registers.LOG_PERIOD_LOG2=10")
declare -A plusargs=([default]="" [wrap]="+wrap")

passed=0
failed=0
notes=""

for name in $names; do
    if iverilog -g2012 -Wall -Wno-timescale ${options[$name]} -s tb_registers \
        -o "$work/$name.vvp" $sources > "$work/$name.compile.log" 2>&1; then
        timeout 1200 vvp -n "$work/$name.vvp" ${plusargs[$name]} > "$work/$name.log" 2>&1 &
    else
        rm -f "$work/$name.vvp"
    fi
done
wait

for name in $names; do
    log="$work/$name.log"
    if [ ! -f "$work/$name.vvp" ]; then
        notes+="FAIL $name: testbench did not compile, see $work/$name.compile.log"$'\n'
        failed=$((failed + 1))
        continue
    fi
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    if [ -z "$summary" ]; then
        notes+="FAIL $name: no summary line, see $log"$'\n'
        failed=$((failed + 1))
        continue
    fi
    run_passed=${summary%% passed*}
    run_failed=${summary#*passed, }
    run_failed=${run_failed%% failed}
    fail_lines=$(grep -c '^FAIL' "$log")
    if [ "$run_failed" -eq 0 ] && [ "$fail_lines" -gt 0 ]; then
        run_failed=$fail_lines
    fi
    notes+="$name: $run_passed passed, $run_failed failed"$'\n'
    grep '^FAIL' "$log" | sed "s/^/  $name: /" >> "$work/failures.txt"
    passed=$((passed + run_passed))
    failed=$((failed + run_failed))
done

{
    printf '%s' "$notes"
    echo "test-regs: $passed passed, $failed failed"
} > "$result"
cat "$result"
[ "$failed" -eq 0 ]
