#!/bin/sh
# Usage: run_case.sh LABEL PROOF TASK RTL_FOLDER WORK_FOLDER pass|counterexample|refuted
set -u

label=$1
proof=$2
task=$3
rtl=$4
work=$5
expect=$6

proofs=$(cd "$(dirname "$0")" && pwd)
kit=${PROOF_KIT_LIB:-}

for folder in "$rtl" "$kit"; do
  if [ ! -d "$folder" ]; then
    printf '%-5s %-46s no folder "%s"\n' FAIL "$label" "$folder"
    exit 1
  fi
done

# CASE FOLDER
# The .sby files name their sources through these three links, relative to
# the folder sby starts in.
mkdir -p "$work"
rm -f "$work/result"
ln -sfn "$(cd "$rtl" && pwd)" "$work/rtl"
ln -sfn "$proofs" "$work/proofs"
ln -sfn "$kit" "$work/kit"
cp "$proofs/$proof.sby" "$work/$proof.sby"

# RUN
start=$(date +%s.%N)
(cd "$work" && sby -f -j 1 "$proof.sby" "$task" >sby.log 2>&1)
code=$?
seconds=$(awk "BEGIN { printf \"%.1f\", $(date +%s.%N) - $start }")

case $code in
  0) status=PASS ;;
  2) status=FAIL ;;
  4) status=UNKNOWN ;;
  *) status=ERROR ;;
esac

settings=$(sby --dumpcfg "$work/$proof.sby" "$task")
engine=$(echo "$settings" | sed -n '/^\[engines\]/{n;p;}')
depth=$(echo "$settings" | sed -n 's/^depth //p')
[ -n "$depth" ] && engine="$engine, depth $depth"

# VERDICT
# A wrong enable must give a counterexample trace. The base case of
# k-induction reaches only its depth, so there a failed induction counts too.
step=$(sed -n 's/.*summary:.*failed assertion.* step \([0-9]*\)$/\1/p' "$work/sby.log" | sort -n | head -1)
if [ "$expect" = pass ]; then
  detail="$engine: $status"
  [ "$status" = PASS ] && verdict=pass || verdict=FAIL
elif [ "$status" = FAIL ] && [ -n "$step" ]; then
  detail="$engine: counterexample at step $step"
  verdict=pass
elif [ "$expect" = refuted ] && [ "$status" = UNKNOWN ]; then
  detail="$engine: induction fails"
  verdict=pass
else
  detail="$engine: $status, no counterexample"
  verdict=FAIL
fi

printf '%-5s %-46s %-44s %6s s\n' "$verdict" "$label" "$detail" "$seconds" | tee "$work/result"
if [ "$verdict" != pass ]; then
  echo "      see $work/sby.log"
  exit 1
fi
