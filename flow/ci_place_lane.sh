#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
start=$SECONDS

make lane-place
make lane-check
make lane-eq

echo "lane placement checks passed in $((SECONDS - start)) s"
