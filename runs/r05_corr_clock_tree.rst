.. ============================================================================
.. r05_corr_clock_tree.rst : partition clock tree settings
.. ============================================================================

=================================
R05 Partition clock tree settings
=================================

The partition's tree must reach 1,937 flops, two lane clock gates and four
SRAM clock pins within the 2.4 ns insertion budget and 0.3 ns of skew, under
IHP's fanout limit of 8, with no SRAM clocked more than 0.15 ns early
(finding R8). Three trees were built from the same placed database and
compared before timing repair.

=============================================== =============== ========= ============
Tree                                            Insertion (ns)  Skew (ns) Area (um2)
=============================================== =============== ========= ============
buf_16 throughout, a buffer every 100 um        2.38 to 2.39    0.15      19,000 to 23,000
buf_16 throughout, a buffer every 200 um        2.13            0.23      --
buf_8 leaves, buf_16 root, no dummy loads       2.14            0.13      12,000
=============================================== =============== ========= ============

The last was kept. A buffer inserted at the clock pin ahead of the tree made
the tree builder skip every net behind it (CTS-0105), so the tree starts at
the pin.

After the tree the slow corner read -1.242 ns and the fast corner's hold
-0.278 ns. The lane clock gates' test-enable check missed by 1.24 ns, because
the flow's constraints time ``scan_en`` at the functional period; repair fixed
it with one buffer and 28 resized cells, and no exception was added, since
these paths exist in neither sign-off mode. After setup and hold repair at both
corners the tree stage read +0.108 ns setup and +0.102 ns hold at the fast
corner, with insertion 2.152 ns, skew 0.135 ns and the SRAMs 0.070 ns ahead of
the registers at most.
