#!/usr/bin/env bash
# ============================================================================
# run.sh   retimed units against their previous versions
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."
stage=${1:-ci}

# Generated copies must match their commits
python3 tb/equiv/make_prev.py --check

# CI: the short rows and the planted faults. Release: every row at ten
# times its cycles with another seed.
case "$stage" in
    ci)      python3 tb/equiv/equiv.py --stage ci --plants ;;
    release) python3 tb/equiv/equiv.py --stage release --scale 10 --seed 2 ;;
    *)       echo "run.sh: stage must be ci or release"; exit 1 ;;
esac
