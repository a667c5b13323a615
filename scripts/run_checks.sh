#!/usr/bin/env bash
set -u
out=$1
shift
rm -rf "$out"
mkdir -p "$out"

run_group() {
    local index=$1
    shift
    for step in "$@"; do
        if make --no-print-directory "ci-$step" > "$out/$step.log" 2>&1; then
            echo "PASS $step" >> "$out/group$index.status"
        else
            echo "FAIL $step" >> "$out/group$index.status"
        fi
    done
}

index=0
for group in "$@"; do
    run_group $index $group &
    index=$((index + 1))
done
wait

passed=0
failed=0
for ((i = 0; i < index; i++)); do
    while read -r verdict step; do
        if [ "$verdict" = PASS ]; then
            echo "PASS  $step"
            passed=$((passed + 1))
        else
            echo "FAIL  $step (last lines of $out/$step.log)"
            tail -15 "$out/$step.log" | sed 's/^/      /'
            failed=$((failed + 1))
        fi
    done < "$out/group$i.status"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
