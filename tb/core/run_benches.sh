#!/usr/bin/env bash
# Runs core testbenches under Icarus and totals their summary lines.
# Usage: tb/core/run_benches.sh RESULT_FILE TARGET BENCH...

set -u

result=$1
target=$2
shift 2
build=build/core
mkdir -p "$build" "$(dirname "$result")"
rm -f "$result"

passed=0
failed=0
for bench in "$@"; do
    log=$build/tb_$bench.log
    if ! iverilog -g2012 -I tb/core -s "tb_$bench" -o "$build/tb_$bench.vvp" \
            "tb/core/tb_$bench.v" rtl/core/*.v > "$log" 2>&1; then
        echo "FAIL $bench: does not compile (see $log)" | tee -a "$result"
        failed=$((failed + 1))
        continue
    fi

    rc=0
    timeout 900 vvp -n "$build/tb_$bench.vvp" >> "$log" 2>&1 || rc=$?
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    if [ -z "$summary" ]; then
        echo "FAIL $bench: no summary line, exit status $rc (see $log)" | tee -a "$result"
        failed=$((failed + 1))
        continue
    fi

    bench_passed=${summary%% passed*}
    bench_failed=${summary#*, }
    bench_failed=${bench_failed%% failed}
    fail_lines=$(grep -c '^FAIL' "$log" || true)
    grep '^FAIL' "$log" | head -n 20 >> "$result"
    if [ "$bench_failed" -eq 0 ] && [ "$fail_lines" -ne 0 ]; then
        echo "FAIL $bench: $fail_lines FAIL lines but a clean summary" | tee -a "$result"
        bench_failed=1
    fi
    if [ "$rc" -ne 0 ]; then
        echo "FAIL $bench: simulator exit status $rc" | tee -a "$result"
        bench_failed=$((bench_failed + 1))
    fi
    echo "$bench: $bench_passed passed, $bench_failed failed" | tee -a "$result"
    passed=$((passed + bench_passed))
    failed=$((failed + bench_failed))
done

echo "$target: $passed passed, $failed failed" | tee -a "$result"
[ "$failed" -eq 0 ]
