#!/bin/bash
# Formal proof run

set -u

# Take the name, the sby file and task, the verdict expected, the sources and the output folder
# A file without tasks takes an empty task.
name=$1
sby_file=$2
task=$3
expected=$4
sources=$(realpath "$5")
mkdir -p "$6"
out=$(realpath "$6")
work="$out/$name"
log="$out/$name.log"
echo "proof $name: running $(basename "$sby_file")${task:+ task $task} on $sources"

# Run the solver in its own folder, with the sources named by PROOF_SRC
# sby finds the files that an sby file lists from the folder that it runs in.
start=$(date +%s)
(cd "$(dirname "$sby_file")" && PROOF_SRC=$sources sby -f -d "$work" "$(basename "$sby_file")" $task) > "$log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))

# Take the verdict from the status file, and report a run without one as an error
verdict=ERROR
if [ -s "$work/status" ]; then
  verdict=$(awk 'NR == 1 { print $1 }' "$work/status")
fi
failed=$(grep -m 1 -o 'failed assertion [^ ]*' "$log" | sed 's/failed assertion //')

if [ "$verdict" = "$expected" ]; then
  printf 'proof %-14s %-7s %5d s  expected %s%s\n' "$name" "$verdict" "$seconds" "$expected" \
    "${failed:+, first failing property $failed}"
  exit 0
fi
printf 'proof %-14s %-7s %5d s  expected %s, sby exit %d, see %s%s\n' "$name" "$verdict" "$seconds" \
  "$expected" "$code" "$log" "${failed:+, first failing property $failed}"
exit 1
