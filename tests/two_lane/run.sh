#!/usr/bin/env bash
# The two-lane build: the short case at N = 2 with no stall and no row dropped, then the column errors
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
BUILD_DIR=${BUILD_DIR:-$root/build/two_lane} DEFINES="+define+CDEC_GAIN_LANES=2" "$root/tests/bench/run.sh" two_lane col_error
