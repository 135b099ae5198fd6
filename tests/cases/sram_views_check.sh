#!/usr/bin/env bash
# SRAM view generator and check
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${SRAM_VIEWS_BUILD:-$root/build/constraints/tests/sram_views}
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

result() {
  if [ "$1" = ok ]; then
    passed=$((passed + 1))
    echo "sram_views_check: ok   $2"
  else
    failed=$((failed + 1))
    echo "sram_views_check: FAIL $2"
  fi
}

# Build the views and accept them
echo "sram_views_check: generating views in $out/good"
if python3 "$root/scripts/sram_views.py" --out "$out/good" >"$out/generate.log" 2>&1 \
  && python3 "$root/scripts/check_sram_views.py" --views "$out/good" >"$out/good.log" 2>&1; then
  result ok "generated views pass the check"
else
  cat "$out/generate.log" "$out/good.log"
  result fail "generated views pass the check"
fi

# Add L to setup instead of subtracting it
echo "sram_views_check: building views with the latency added to setup"
mkdir -p "$out/setup_plus"
sed 's/"0.010, 0.010"/"0.090, 0.090"/' "$out/good/fakeram_256x128.lib" >"$out/setup_plus/fakeram_256x128.lib"
sed 's/"0.020, 0.020"/"0.080, 0.080"/' "$out/good/fakeram_256x64.lib" >"$out/setup_plus/fakeram_256x64.lib"
if python3 "$root/scripts/check_sram_views.py" --views "$out/setup_plus" >"$out/setup_plus.log" 2>&1; then
  result fail "views with setup + L are refused"
elif grep -q "FAIL .*setup_rising.*0.090 ns where 0.010 is expected" "$out/setup_plus.log" \
  && grep -q "FAIL .*setup_rising.*0.080 ns where 0.020 is expected" "$out/setup_plus.log"; then
  result ok "views with setup + L are refused"
else
  cat "$out/setup_plus.log"
  result fail "views with setup + L are refused, for the wrong reason"
fi

# Leave clock-to-output at the kit's figure
echo "sram_views_check: building views without the clock-to-output shift"
mkdir -p "$out/no_output_shift"
sed 's/"0.258, 0.258"/"0.218, 0.218"/' "$out/good/fakeram_256x128.lib" >"$out/no_output_shift/fakeram_256x128.lib"
cp "$out/good/fakeram_256x64.lib" "$out/no_output_shift/"
if python3 "$root/scripts/check_sram_views.py" --views "$out/no_output_shift" >"$out/no_output_shift.log" 2>&1; then
  result fail "views without the clock-to-output shift are refused"
elif grep -q "FAIL .*rising_edge.*0.218 ns where 0.258 is expected" "$out/no_output_shift.log"; then
  result ok "views without the clock-to-output shift are refused"
else
  cat "$out/no_output_shift.log"
  result fail "views without the clock-to-output shift are refused, for the wrong reason"
fi

# Run the check with no views at all
echo "sram_views_check: checking an empty folder"
mkdir -p "$out/missing"
if python3 "$root/scripts/check_sram_views.py" --views "$out/missing" >"$out/missing.log" 2>&1; then
  result fail "missing views fail the check"
else
  result ok "missing views fail the check"
fi

echo "sram_views_check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
