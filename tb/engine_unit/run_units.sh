#!/usr/bin/env bash
# Runs the engine's unit testbenches in Icarus and writes one result file.
# Usage: tb/engine_unit/run_units.sh <result file> <target name> <bench>...
set -u

result=$1
target=$2
shift 2
work=build/engine/unit
mkdir -p "$work" "$(dirname "$result")"
rm -f "$result"

rtl="rtl/common/secded_encode.v rtl/common/secded_decode.v $(ls rtl/engine/*.v)"
total_passed=0
total_failed=0

for bench in "$@"; do
    source_file=tb/engine_unit/tb_$bench.v
    log=$work/tb_$bench.log
    if ! iverilog -g2012 -o "$work/tb_$bench.vvp" -s "tb_$bench" "$source_file" tb/engine_unit/tb_spill_sram.v $rtl > "$log" 2>&1; then
        echo "FAIL tb_$bench: does not compile, see $log" | tee -a "$result"
        total_failed=$((total_failed + 1))
        continue
    fi
    timeout 900 vvp -n "$work/tb_$bench.vvp" >> "$log" 2>&1
    status=$?
    summary=$(grep -E "^tb_$bench: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
    if [ $status -ne 0 ] || [ -z "$summary" ]; then
        echo "FAIL tb_$bench: no summary (exit status $status), see $log" | tee -a "$result"
        total_failed=$((total_failed + 1))
        continue
    fi
    passed=$(echo "$summary" | sed -E 's/.*: ([0-9]+) passed, ([0-9]+) failed/\1/')
    failed=$(echo "$summary" | sed -E 's/.*: ([0-9]+) passed, ([0-9]+) failed/\2/')
    if grep -q "^FAIL" "$log" && [ "$failed" -eq 0 ]; then
        echo "FAIL tb_$bench: FAIL lines with a clean summary, see $log" | tee -a "$result"
        failed=1
    fi
    grep "^FAIL" "$log" >> "$result"
    echo "$summary" | tee -a "$result"
    total_passed=$((total_passed + passed))
    total_failed=$((total_failed + failed))
done

echo "$target: $total_passed passed, $total_failed failed" | tee -a "$result"
[ "$total_failed" -eq 0 ]
