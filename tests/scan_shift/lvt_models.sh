#!/bin/sh
set -eu

out=$1
shift

# The kit models only the RVT cells, and the LVT ones share their function. The
# UDPs are dropped from the copy, because the RVT files that the simulator also
# reads define them.
sed -e '/^primitive /,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$@" > "$out"
