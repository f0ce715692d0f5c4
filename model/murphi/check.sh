#!/bin/sh
set -eu

# NAME MODEL EXPECT [CONSTANT=VALUE ...], EXPECT "pass" or the failure text
name=$1
model=$2
expect=$3
shift 3

out=${MODEL_OUT:-build/model}
threads=${MODEL_THREADS:-2}
mkdir -p "$out"

# constant overrides
: > "$out/$name.sed"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $constant: " "$model" || { echo "$name: no constant $constant in $model"; exit 1; }
  echo "s/^  $constant: [^;]*;/  $constant: $value;/" >> "$out/$name.sed"
done
sed -f "$out/$name.sed" "$model" > "$out/$name.m"

rumur --quiet --threads "$threads" --deadlock-detection stuck \
  --output "$out/$name.c" "$out/$name.m"
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

start=$(date +%s)
status=0
"$out/$name" > "$out/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -1)

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "$name: pass, $states states, ${seconds} s"
    exit 0
  fi
  echo "$name: FAIL, see $out/$name.log"
  grep -m 3 -i "error\|violated\|not hit" "$out/$name.log" || true
  exit 1
fi

if [ "$status" -ne 0 ] && grep -q -- "$expect" "$out/$name.log"; then
  echo "$name: fails as expected ($expect), $states states, ${seconds} s"
  exit 0
fi
echo "$name: did not fail with \"$expect\", see $out/$name.log"
exit 1
