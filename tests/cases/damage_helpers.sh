# Helpers for the damaged-input tests of the sign-off scripts
# A test sets script (the file under scripts/), database and work, then
# sources this file.

passed=0
failed=0
last_status=0

# Write a damaged copy of the database
# The edit runs in a scratch OpenROAD session with block set.
damage() {
    local name=$1 edit=$2
    cat > "$work/$name.tcl" <<TCL
read_db $database
set block [ord::get_db_block]
$edit
write_db $work/$name.odb
puts "damaged copy written"
TCL
    openroad -no_init -no_splash -exit -threads 1 "$work/$name.tcl" > "$work/$name.damage.log" 2>&1
    if ! grep -q "^damaged copy written" "$work/$name.damage.log"; then
        echo "could not damage the copy: $(grep -m1 -E 'ERROR|Error' "$work/$name.damage.log")"
        return 1
    fi
}

# Run the script with settings
run_script() {
    local name=$1
    shift
    env CHECK_REPORTS="$work/reports/$name" CHECK_THREADS=1 "$@" \
        openroad -no_init -no_splash -exit -threads 1 "scripts/$script" > "$work/$name.log" 2>&1
}

# Run the script and show its results without judging them
show() {
    local name=$1
    shift
    run_script "$name" "$@"
    local status=$?
    echo "      exit $status"
    grep -E '^(ok    |FAIL  )' "$work/$name.log" | sed 's/^/      /'
    if grep -q '^FAIL  cannot run' "$work/$name.log" || ! grep -q -E '^(ok    |FAIL  )' "$work/$name.log"; then
        echo "FAIL  $name: the script did not run to a verdict"
        failed=$((failed + 1))
    else
        echo "ok    $name: the script runs to a verdict"
        passed=$((passed + 1))
    fi
}

# Judge one result of the last run
# outcome is ok or FAIL for a named item, or cannot for a refusal to run.
# A pattern, when given, must appear in the item's line.
judge() {
    local name=$1 outcome=$2 item=$3 pattern=$4
    local line
    if [ "$outcome" = cannot ]; then
        line=$(grep -m1 '^FAIL  cannot run' "$work/$name.log")
    else
        line=$(grep -m1 -F "$(printf '%-6s%s:' "$outcome" "$item")" "$work/$name.log")
    fi
    if [ -n "$line" ] && { [ "$outcome" = ok ] || [ "$last_status" -ne 0 ]; } &&
        { [ -z "$pattern" ] || grep -q -F -- "$pattern" <<< "$line"; }; then
        echo "ok    $name: $line"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: expected $outcome${item:+ on $item}${pattern:+ with '$pattern'}, exit $last_status"
        grep -E '^(ok    |FAIL  )' "$work/$name.log" | head -5 | sed 's/^/      /'
        failed=$((failed + 1))
    fi
}

# Run the script and expect one result
expect() {
    local name=$1 outcome=$2 item=$3 pattern=$4
    shift 4
    run_script "$name" "$@"
    last_status=$?
    judge "$name" "$outcome" "$item" "$pattern"
}

# Report the count and clean up after a clean run
conclude() {
    [ $failed -eq 0 ] && rm -rf "$work"
    echo "$passed passed, $failed failed"
    [ $failed -eq 0 ]
}
