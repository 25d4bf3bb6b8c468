#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${ENCODER_FORMAL:-$root/build/encoder/formal}
mkdir -p "$build"

# control: no queue overflow, clean reads and searches, queue empty after reset
# copies: the four copies agree, with the control properties assumed
# reach: the cases above occur under the same assumptions
cd "$root/tests/encoder"
sby -f -j 2 --prefix "$build/encoder" encoder.sby
