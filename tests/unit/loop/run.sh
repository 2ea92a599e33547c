#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : Doppler loop sweep on the model
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
jobs=${JOBS:-2}

# one thread a worker, the workers share the cores
export OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 MKL_NUM_THREADS=1

python3 "$root/tests/unit/loop/sweep.py" --jobs "$jobs" --check 25 "$@"
