#!/bin/sh
# sample FIFO alone, resets of each side on the other side's clock edge: ./run.sh [FIFO source]
# Second run: synchronizers that settle either way, one edge apart, which is the case the third pointer stage
# of each side exists for.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/rtl_fifo}
fifo=${1:-$root/rtl/coho_sample_fifo.v}
mkdir -p "$build"

status=0
for sync in "$root/rtl/coho_sync.v" "$root/tests/unit/front/coho_sync_random.v"; do
    name=$(basename "$sync" .v)
    iverilog -g2012 -o "$build/tb_fifo_$name.vvp" -s tb_fifo "$here/tb_fifo.v" "$fifo" "$sync" \
        "$root/rtl/coho_reset_sync.v" > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; exit 1; }
    for seed in 3 4 5; do
        log="$build/tb_fifo_${name}_$seed.log"
        vvp -n "$build/tb_fifo_$name.vvp" +seed=$seed > "$log" 2>&1 || true
        echo "$name seed $seed: $(grep -m3 -E '^(PASS|FAIL)' "$log" | tr '\n' ' ')"
        grep -q '^PASS' "$log" && ! grep -q '^FAIL' "$log" || status=1
    done
done
exit $status
