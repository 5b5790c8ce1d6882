#!/bin/bash
# Report script launcher
# Usage: run.sh openroad|sta SCRIPT [ARGUMENT...]
# Neither tool passes arguments after the script, so they reach it in
# the environment variable REPORT_ARGS.
set -euo pipefail

tool=$1
script=$2
shift 2
export REPORT_ARGS="$*"
exec "$tool" -no_init -no_splash -threads 1 -exit "$script"
