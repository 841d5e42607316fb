#!/bin/sh
# Model check run

set -u

model=$1
name=$2
expect=$3
shift 3

build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$build"

# Apply the constant overrides
source_file="$build/$name.m"
if ! cp "$model" "$source_file" 2>/dev/null; then
  echo "FAIL $name: cannot read $model"
  exit 1
fi
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $key: .*;" "$source_file"; then
    echo "FAIL $name: no constant $key in $model"
    exit 1
  fi
  sed -i "s/^  $key: .*;/  $key: $value;/" "$source_file"
done

# Generate and compile the verifier
echo "model $name: generating"
if ! rumur --quiet --colour off --threads "$threads" --deadlock-detection off \
     --output "$build/$name.c" "$source_file"; then
  echo "FAIL $name: rumur could not generate the verifier"
  exit 1
fi
if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
  echo "FAIL $name: the verifier did not compile"
  exit 1
fi

# Run it under the time limit
echo "model $name: checking, at most ${limit} s"
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$build/$name.log" | tail -n 1 | grep -Eo '[0-9]+')
message=$(awk '/error trace for the error:/ { found = 1; next }
  found && NF { sub(/^[ \t]+/, ""); print; exit }' "$build/$name.log")
if [ -z "$message" ]; then
  message=$(grep -m 1 'violated' "$build/$name.log" | sed 's/^[[:space:]]*//')
fi

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: no answer within ${limit} s"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "PASS $name: ${states:-?} states in ${seconds} s"
    exit 0
  fi
  echo "FAIL $name: ${message:-exit status $status}"
  exit 1
fi

if [ "$status" -ne 0 ] && printf '%s\n' "$message" | grep -qF "$expect"; then
  echo "PASS $name: caught, $message"
  exit 0
fi
echo "FAIL $name: expected \"$expect\", got ${message:-exit status $status}"
exit 1
