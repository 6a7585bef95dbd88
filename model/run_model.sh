#!/bin/sh
# Build one Murphi model with rumur, compile and run it.
#   run_model.sh MODEL.m              passes only if every property holds
#   run_model.sh --must-fail CASE.patch
#                                     passes only if the patched model fails
#                                     with the message named in the patch
set -eu

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
mkdir -p "$build"

must_fail=false
if [ "$1" = "--must-fail" ]; then
  must_fail=true
  patch_file=$2
  name=$(basename "$patch_file" .patch)
  base=$(sed -n 's/^Model: //p' "$patch_file")
  expect=$(sed -n 's/^Expect: //p' "$patch_file")
  [ -n "$base" ] && [ -n "$expect" ] || { echo "$name: no Model or Expect line"; exit 1; }
  source="$build/$name.m"
  cp "$here/$base.m" "$source"
  patch --quiet "$source" < "$patch_file"
else
  source=$1
  name=$(basename "$source" .m)
fi

rumur --threads "$threads" --deadlock-detection off --output "$build/$name.c" "$source"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

start=$(date +%s)
status=0
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log")

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, no result within $limit s"
  exit 1
fi

if $must_fail; then
  if [ "$status" -ne 0 ] && grep -q "$expect" "$build/$name.log"; then
    echo "$name: fails as it must ($expect), $states states, $seconds s"
    exit 0
  fi
  echo "$name: FAIL, expected \"$expect\", see $build/$name.log"
  exit 1
fi

if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
  echo "$name: pass, $states states, $seconds s"
  exit 0
fi
grep -v "thread [0-9]*:" "$build/$name.log" | tail -40
echo "$name: FAIL, see $build/$name.log"
exit 1
