#!/bin/sh
# The model's test must fail on vectors whose rotate_pos output has one word changed
set -u
work=${WORK:-build/checks/bad_model_vectors}
cases=$work/cases
rm -rf "$cases"
mkdir -p "$cases"

# Copy the vectors and change output word 9 of rotate_pos, counted from 0, on the file's line 11
for name in analysis analysis_edge rotate_pos rotate_neg identity \
    saturation_set saturation_none saturation_exact saturation_sequence; do
  cp -r "tests/cases/$name" "$cases/$name" || exit 1
done
awk 'NR == 1 { $0 = $0 ", word 9 changed by tests/cases/bad_model_vectors/run.sh" }
  NR == 11 { $0 = substr($0, 1, length($0) - 1) (substr($0, length($0)) == "0" ? "1" : "0") } 1' \
  tests/cases/rotate_pos/out.hex >"$cases/rotate_pos/out.hex"
if cmp -s tests/cases/rotate_pos/out.hex "$cases/rotate_pos/out.hex"; then
  echo "bad_model_vectors: cannot change $cases/rotate_pos/out.hex"
  exit 1
fi
echo "Reading $cases, where rotate_pos/out.hex line 11 reads $(sed -n 11p "$cases/rotate_pos/out.hex") for $(sed -n 11p tests/cases/rotate_pos/out.hex)"

python3 model/test_model.py --cases "$cases" >"$work/test.log" 2>&1
status=$?
grep '^FAIL' "$work/test.log"
tail -n 1 "$work/test.log"

# Expect the replay and the generator comparison to fail on rotate_pos, and nothing else
failures=$(grep -c '^FAIL' "$work/test.log")
if [ "$status" -eq 1 ] && [ "$failures" -eq 2 ] \
    && grep -q '^FAIL test_cases_replay: AssertionError: rotate_pos: .*out.hex differs at word 9 ' "$work/test.log" \
    && grep -q '^FAIL test_cases_are_current: AssertionError: rotate_pos/out.hex differs from the generator' "$work/test.log"; then
  echo "bad_model_vectors: the model's test failed on the changed rotate_pos output, as it must"
  exit 0
fi
echo "bad_model_vectors: the model's test did not fail on the changed rotate_pos output alone (exit $status, $failures failed)"
exit 1
