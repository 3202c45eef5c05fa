#!/usr/bin/env bash
# ============================================================================
# run_model.sh : build and run one Murphi model variant
# ============================================================================
#
# run_model.sh MODEL NAME pass|fail MESSAGE [CONST=VALUE ...]
#
# A variant expected to fail passes this script only when the verifier stops
# with MESSAGE in its report.

set -euo pipefail

model=$1
name=$2
expect=$3
message=$4
shift 4

build=${MURPHI_BUILD:-build/murphi}
mkdir -p "$build"

if ! command -v rumur >/dev/null; then
  apt-get update -qq && apt-get install -y -qq rumur >/dev/null
fi

# Constants
cp "$model" "$build/$name.m"
for setting in "$@"; do
  const=${setting%%=*}
  value=${setting#*=}
  if ! grep -Eq "^  $const +: [0-9]+;" "$build/$name.m"; then
    echo "$name: no constant $const in $model" >&2
    exit 2
  fi
  sed -i -E "s/^(  $const +: )[0-9]+;/\1$value;/" "$build/$name.m"
done

# Verifier
rumur ${MURPHI_FLAGS:-} --threads 2 --output "$build/$name.c" "$build/$name.m"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

start=$(date +%s)
set +e
timeout 300 "$build/$name" > "$build/$name.log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -n 1)

# Verdict
if [ "$status" -eq 124 ]; then
  echo "FAIL $name: no verdict within 300 s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "PASS $name: $states in ${seconds} s"
    exit 0
  fi
  echo "FAIL $name: property violated, see $build/$name.log"
  grep -v 'states explored' "$build/$name.log" | sed -n '/error trace/,/End of the error trace/p' | grep -E '^\s*(Rule|Startstate|invariant|liveness|[a-z].*(failed|accepted|slot|order|sent))' || true
  exit 1
fi
if [ "$status" -ne 0 ] && grep -qF "$message" "$build/$name.log"; then
  echo "PASS $name: fails as intended ($message), $states in ${seconds} s"
  exit 0
fi
echo "FAIL $name: expected the verifier to report '$message'"
exit 1
