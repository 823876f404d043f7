#!/bin/bash
# Copy of the RTL with the reset of the out_valid flop removed
set -euo pipefail

project=$(cd "$(dirname "$0")/../.." && pwd)
target=${1:?usage: reset_x_break.sh FOLDER}

rm -rf "$target"
mkdir -p "$target"
cp "$project"/rtl/*.sv "$target"/

perl -0pi -e 's/if \(port_rst\) begin\s*out_valid <= 1.b0;\s*end else begin\s*(out_valid <= [^;]*;)\s*end/$1/' \
    "$target/ska_output.sv"
if cmp -s "$project/rtl/ska_output.sv" "$target/ska_output.sv"; then
    echo "reset_x_break: the reset of out_valid was not found in ska_output.sv"
    exit 1
fi
echo "reset_x_break: out_valid in $target/ska_output.sv has no reset"
