#!/usr/bin/env bash
# Deliberate test fault: list a synchroniser first stage on a scan chain
#
# first_stage_on_chain.sh CHAINS OUT puts u_regs.u_sync_io_on_b.stage[0] into
# the chain list just ahead of its second stage, as a stitch that missed the
# scan rule would, so the floorplan check must fail on it.
set -eu
chains=$1
out=$2
mkdir -p "$(dirname "$out")"
awk '/^u_regs\.u_sync_io_on_b\.stage\\\[1\\\]/ { print "u_regs.u_sync_io_on_b.stage\\[0\\]$_DFF_P_" } { print }' "$chains" > "$out"
if cmp -s "$chains" "$out"; then
    echo "case: no second stage of u_regs.u_sync_io_on_b in $chains" >&2
    exit 1
fi
echo "case: u_regs.u_sync_io_on_b.stage[0] listed on a chain in $out"
