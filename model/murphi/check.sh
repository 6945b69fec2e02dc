#!/bin/sh
# ============================================================================
# check.sh : build and run one Murphi model check
# ============================================================================
#
# check.sh NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is pass (no error, every liveness property proved) or fail (the
# verifier reports an error). A timeout, a build error or an unknown
# constant is a failure either way.

set -u

name=$1
model=$2
expect=$3
shift 3

build=${BUILD:-build}
threads=${THREADS:-4}
limit=${LIMIT:-300}

mkdir -p "$build" || exit 1
src=$build/$name.m
cp "$model" "$src" || exit 1

# constants
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant *:" "$src"; then
    echo "$name: no constant $constant"
    exit 1
  fi
  sed -i "s/^\(  $constant *:\).*;/\1 $value;/" "$src"
done

# verifier
if ! rumur --threads "$threads" --pack-state off \
     --deadlock-detection stuttering -o "$build/$name.c" "$src" \
     > "$build/$name.gen.log" 2>&1; then
  echo "$name: model does not compile, see $build/$name.gen.log"
  exit 1
fi
if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
  echo "$name: verifier does not build"
  exit 1
fi

# run
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" \
         | tail -1 | cut -d' ' -f1)
found=$(awk '/error trace for the error/ { take = 1; next }
             take && NF { sub(/^[ \t]+/, ""); print; exit }
             /liveness property .* violated/ { sub(/^[ \t]+/, ""); print; exit }' \
        "$build/$name.log" | sed 's/^Assertion failed: [^ ]* //')
if [ "$code" -eq 124 ]; then
  result=timeout
elif [ "$code" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
  result=pass
elif [ "$code" -eq 1 ] && grep -q 'error(s) found' "$build/$name.log"; then
  result=fail
else
  result="exit $code"
fi

printf '%-28s %-8s %10s states %5s s  %s\n' \
  "$name" "$result" "${states:-?}" "$seconds" "${found:-}"

[ "$result" = "$expect" ]
