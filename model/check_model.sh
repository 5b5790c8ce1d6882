#!/usr/bin/env bash
# Check one Murphi model with rumur
set -uo pipefail

out=build/model
seconds=300
threads=4
fault=0
expect=""
label=""
settings=()
while [ $# -gt 1 ]; do
    case "$1" in
        --out) out=$2; shift 2 ;;
        --seconds) seconds=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --fault) fault=$2; shift 2 ;;
        --expect) expect=$2; shift 2 ;;
        --set) settings+=("$2"); shift 2 ;;
        --label) label=$2; shift 2 ;;
        *) echo "check_model: unknown option $1"; exit 1 ;;
    esac
done
model=${1:?model file}
name=$(basename "$model" .m)
[ -n "$label" ] && name="$name-$label"
[ "$fault" -ne 0 ] && name="$name-fault$fault"

# check the tools
for tool in rumur cc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "model $name: FAIL, missing tool $tool"
        exit 1
    fi
done

# set the fault constant
mkdir -p "$out"
source_file="$out/$name.m"
if ! grep -q '^  FAULT: 0;$' "$model"; then
    echo "model $name: FAIL, no FAULT constant in $model"
    exit 1
fi
sed "s/^  FAULT: 0;\$/  FAULT: $fault;/" "$model" > "$source_file"
for setting in "${settings[@]}"; do
    constant=${setting%%=*}
    if ! grep -q "^  $constant: [0-9]*;\$" "$source_file"; then
        echo "model $name: FAIL, no constant $constant in $model"
        exit 1
    fi
    sed -i "s/^  $constant: [0-9]*;\$/  $constant: ${setting#*=};/" "$source_file"
    echo "model $name: $setting"
done

# generate and compile the verifier
echo "model $name: generating the verifier"
if ! rumur --threads "$threads" --output "$out/$name.c" "$source_file" > "$out/$name.rumur.log" 2>&1; then
    echo "model $name: FAIL, rumur did not generate the verifier"
    tail -20 "$out/$name.rumur.log"
    exit 1
fi
if ! cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "model $name: FAIL, the verifier does not compile"
    tail -20 "$out/$name.cc.log"
    exit 1
fi

# run the verifier under the time limit
echo "model $name: running on $threads threads, limit $seconds s"
start=$SECONDS
timeout "$seconds" "$out/$name" > "$out/$name.log" 2>&1
rc=$?
elapsed=$((SECONDS - start))
summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
if [ "$rc" -eq 124 ]; then
    echo "model $name: FAIL, the verifier did not finish in $seconds s"
    exit 1
fi

# judge a negative run by its error, and the model itself by a clean finish
if [ "$fault" -ne 0 ]; then
    if [ "$rc" -eq 1 ] && grep -qF -- "$expect" "$out/$name.log"; then
        echo "model $name: PASS, the bad rule is caught ($expect) after $summary"
        exit 0
    fi
    echo "model $name: FAIL, exit $rc without the error \"$expect\""
    grep -A2 'error trace for the error' "$out/$name.log" | head -5
    exit 1
fi
if [ "$rc" -eq 0 ] && grep -q 'No error found' "$out/$name.log" && [ -n "$summary" ]; then
    grep -E '^[[:space:]]*cover ' "$out/$name.log" | sed "s/^[[:space:]]*/model $name: /"
    echo "model $name: PASS, $summary (${elapsed} s)"
    exit 0
fi
echo "model $name: FAIL, exit $rc"
grep -A2 -E 'error trace for the error|not hit|error\(s\) found' "$out/$name.log" | head -10
exit 1
