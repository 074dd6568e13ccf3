#!/bin/sh
# runs the stand-in build clean and with each planted fault; every fault must be reported
binary=$1
logs=$2
mkdir -p "$logs" || exit 1
status=0

run() {
    name=$1
    shift
    timeout 120 "$binary" +scenario=short "$@" > "$logs/$name.log" 2>&1
    echo $?
}

expect_fail() {
    name=$1
    pattern=$2
    shift 2
    code=$(run "$name" "$@")
    if [ "$code" -ne 0 ] && grep -q "$pattern" "$logs/$name.log"; then
        echo "pass: $name reported ($(grep -m1 "$pattern" "$logs/$name.log"))"
    else
        echo "FAIL: $name not reported (exit $code), see $logs/$name.log"
        status=1
    fi
}

code=$(run clean)
if [ "$code" -eq 0 ] && tail -n 1 "$logs/clean.log" | grep -q "^[0-9]* passed, 0 failed$"; then
    echo "pass: clean run, $(tail -n 1 "$logs/clean.log")"
else
    echo "FAIL: clean run (exit $code), see $logs/clean.log"
    status=1
fi

expect_fail drop "^FAIL lost port 0 frame" +fault=drop
expect_fail corrupt "^FAIL port 5 sent a frame .* that differs" +fault=corrupt
expect_fail late "^FAIL latency .* for port 2 frame" +fault=late
expect_fail gap "^FAIL port 7 transmit gap of 6 bytes" +fault=gap
expect_fail preamble "^FAIL port 0 frame at .* has a bad preamble" +fault=preamble
expect_fail whole_commit "^FAIL a COMMIT cut short took effect" +abort_clocks=16
expect_fail missing_frames "^FAIL frame set: " +frames=/nonexistent

exit $status
