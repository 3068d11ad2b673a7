#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit
mkdir -p "$out"
cd "$out"
python3 "$root/tests/unit/fp32_vectors.py" "$out"
iverilog -g2012 -o fp32_add_tb -s fp32_tb -P fp32_tb.MULTIPLY=0 -P fp32_tb.LATENCY=4 \
  -P 'fp32_tb.VECTORS="fp32_add.hex"' "$root/tests/unit/fp32_tb.sv" "$root/rtl/fp32_add.v"
iverilog -g2012 -o fp32_mul_tb -s fp32_tb -P fp32_tb.MULTIPLY=1 -P fp32_tb.LATENCY=3 \
  -P 'fp32_tb.VECTORS="fp32_mul.hex"' "$root/tests/unit/fp32_tb.sv" "$root/rtl/fp32_mul.v"
vvp -n fp32_add_tb
vvp -n fp32_mul_tb
