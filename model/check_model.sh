#!/bin/sh
# Murphi model run
set -u

# Take the model, the build folder and the rules to remove (RULE+RULE or NAME=VALUE)
source=$1
build=$2
rule=${3:-}
name=$(basename "$source" .m)
threads=2

mkdir -p "$build"

# Remove the rule under test. One thread keeps the search breadth-first, so the counterexample is a shortest one.
if [ -n "$rule" ]; then
    threads=1
    name=${name}.no_$(echo "$rule" | sed 's/RULE_//g; s/+/.no_/g; s/=/_/g' | tr 'A-Z' 'a-z')
    cp "$source" "$build/$name.m"
    for constant in $(echo "$rule" | tr '+' ' '); do
        value=0
        case $constant in
            *=*) value=${constant#*=}; constant=${constant%%=*} ;;
        esac
        if ! grep -q "^  $constant : [0-9]*;" "$source"; then
            echo "FAIL $name: no constant $constant in $source"
            exit 1
        fi
        sed -i "s/^  $constant : [0-9]*;/  $constant : $value;/" "$build/$name.m"
    done
else
    cp "$source" "$build/$name.m"
fi

# Generate and compile the checker
options="--threads $threads --pack-state off"
case $name in
    wou_pipeline*) options="$options --deadlock-detection stuttering" ;;
esac
echo "model $name: generating"
if ! rumur --quiet $options --output "$build/$name.c" "$build/$name.m"; then
    echo "FAIL $name: rumur could not generate the checker"
    exit 1
fi
if ! cc -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "FAIL $name: the checker did not compile"
    exit 1
fi

# Run within five minutes
echo "model $name: checking"
start=$(date +%s)
timeout 300 "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]+[0-9]+ states, ' "$build/$name.log" | awk '{print $1}')
steps=$(grep -cE '^Rule ' "$build/$name.log")
failure=$(grep -A2 'error trace for the error' "$build/$name.log" | sed -n '3p' | sed 's/^[[:space:]]*//; s/^Assertion failed: [^:]*:[0-9.-]*: //')

if [ $status -eq 124 ]; then
    echo "FAIL $name: timed out after 300 s"
    exit 1
fi
if [ -z "$states" ]; then
    echo "FAIL $name: no state count in $build/$name.log (exit $status)"
    exit 1
fi

if [ -z "$rule" ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
        echo "PASS $name: $states states in $seconds s"
        exit 0
    fi
    echo "FAIL $name: $failure ($steps steps, see $build/$name.log)"
    exit 1
fi

if [ $status -ne 0 ] && [ -n "$failure" ]; then
    echo "PASS $name: counterexample in $steps steps: $failure"
    exit 0
fi
echo "FAIL $name: no counterexample with $rule removed ($states states in $seconds s)"
exit 1
