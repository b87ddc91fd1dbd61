# IOC layout settings of release 2.0, the compact outline
#
# Read after flow/settings.tcl when LAYOUT_VARIANT is "compact"; every setting
# not named here is release 1.0's. The figures are derived in the
# specification's section "Compact floorplan (release 2.0)".

# Outline: a die of 186.840 x 149.580 um (27,947.5 um2, 1.249:1), 10.1% under
# release 1.0's 31,080.8 um2, from a core of 3,400 sites by 542 rows
set core_size {183.600 146.340}
set start_utilization 0.63

# Rows of crossing macros, west to east. Each row starts with a single macro
# that faces west into a channel of its own along the core's west edge, and
# then five mirrored pairs, so that no pair channel serves one macro alone. In
# release 1.0 the byte-enable macro had a 17 um channel to itself, and the
# slot under it in the outbound row stood empty. The edge channel is under
# the 14 um that a row needs for its taps, so it holds no cells and carries
# only the first macro's routes; that macro's registers stand beside it.
set edge_channel 8.0
set outbound_row {
    u_ob_xbuf.u_data0 N u_ob_xbuf.u_data1 FN u_ob_xbuf.u_data2 N u_ob_xbuf.u_data3 FN
    u_ob_xbuf.u_hdr0 N u_ob_xbuf.u_hdr1 FN - N
    u_ob_xbuf.u_data4 FN u_ob_xbuf.u_data5 N u_ob_xbuf.u_data6 FN u_ob_xbuf.u_data7 N
}
set inbound_row {
    u_ib_xbuf.u_data0 N u_ib_xbuf.u_data1 FN u_ib_xbuf.u_data2 N u_ib_xbuf.u_data3 FN
    u_ib_xbuf.u_hdr0 N u_ib_xbuf.u_hdr1 FN u_ib_xbuf.u_be N
    u_ib_xbuf.u_data4 FN u_ib_xbuf.u_data5 N u_ib_xbuf.u_data6 FN u_ib_xbuf.u_data7 N
}

# Spare cells: clusters by domain, and the cells of one cluster
set spare_clusters {mesh 34 io 7 reg 2}
set spare_cluster_cells {
    SDFHx1_ASAP7_75t_L 2
    NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 2
    AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1
    AND2x2_ASAP7_75t_L 1 OR2x2_ASAP7_75t_L 1
}
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_tie_fanout 12
