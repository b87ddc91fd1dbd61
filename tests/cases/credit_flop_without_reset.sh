#!/usr/bin/env bash
# RTL copy with the completion credit flop left out of reset
set -eu
target="$1"

rm -rf "$target"
mkdir -p "$target"
cp -r rtl/. "$target"

# Drop the reset value of mesh_cmp_credit, which then starts unknown
before=$(grep -c "mesh_cmp_credit   <= 1'b0;" "$target/fab_rx.v")
sed -i "/mesh_cmp_credit   <= 1'b0;/d" "$target/fab_rx.v"
after=$(grep -c "mesh_cmp_credit   <= 1'b0;" "$target/fab_rx.v" || true)
if [ "$before" -ne 1 ] || [ "$after" -ne 0 ]; then
    echo "case: the reset of mesh_cmp_credit was not found in fab_rx.v"
    exit 1
fi
echo "case: $target/fab_rx.v holds mesh_cmp_credit without its reset"
