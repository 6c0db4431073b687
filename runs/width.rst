Compaction width (run s1)
=========================

The slice was synthesized at W = 4, 5 and 6 with the project's synthesis script at the slow corner, LVT cells, register names and polarity kept.

=====  ======  =========  ==========  ==================
W      Cells   Registers  Area (um2)  Worst slack, ideal
=====  ======  =========  ==========  ==================
4      23,884  5,368      3,366       -12.7 ps
5      23,450  5,401      3,431       -23.2 ps
6      25,032  5,433      3,542       -27.1 ps
=====  ======  =========  ==========  ==================

W = 5 came out smaller than W = 4 in cells, though larger in area. The cause was not looked into. W = 6 is nearest the planned 26,000 cells and was chosen. It also shortens a sixteen-invocation quad to three select cycles. The slacks are estimates with ideal wires. Placement (run s3) met timing at W = 6 with +28 ps.
