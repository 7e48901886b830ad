Runs
====

Every run at full size, slow corner, placement parasitics and ideal clocks unless the stage says
otherwise. Hold is at the slow corner with ideal clocks until a clock tree exists. Overflow is the
global router's count after placement. Area is the placed standard cells, taps and buffers (the
top adds its 43 macros) and the utilization of the core.

====== ========= ========== ================ ========== ========== ========= ============ ===== ========================== =====================
Run    Commit    Level      Stage reached    WNS (ps)   TNS (ns)   Hold (ps) Overflow     DRC   Area                       Record
====== ========= ========== ================ ========== ========== ========= ============ ===== ========================== =====================
1      f08b4cc   pdu_slice  synthesis        (est.)     -          -         -            -     69,358 cells (16 bytes)    r01_first_synthesis
1      f08b4cc   pdu        synthesis        (est.)     -          -         -            -     9,878 cells                r01_first_synthesis
2      0c55905   pdu_slice  placement        -205.5     -39.8      -6.9      2 tracks     -     11,514 um2, 65.3%          r02_first_placement
2      0c55905   pdu        placement        -1,859.7   -3,908.7   +3.1      1 track      -     198,276 um2, 69%           r02_first_placement
3      d58a370   pdu_slice  placement        -83.7      -8.5       -6.9      -            -     71,432 cells               r03_slice_period
3      d58a370   pdu_slice  global route     -84.5      -          -         0 (331 over  -     -                          r03_slice_period
                            after tree                                       adjusted)
4      35f613c   pdu        placement        -546.9     -292.7     -         93 edges     -     -                          r04_top_regions
5      5379ff5   pdu        placement        -635.2     -570.0     -         -            -     -                          r04_top_regions
6      9851ea4   pdu_slice  placement        -108.8     -8.8       -7.8      4 tracks     -     11,852 um2, 64%            this table
6      9851ea4   pdu        placement        -688.5     -173.4     +4.6      109 tracks   -     207,388 um2, 70%           this table
7      14b034c   pdu        placement        -720.6     -125.2     +4.6      131 tracks   -     207,302 um2, 70%           this table
====== ========= ========== ================ ========== ========== ========= ============ ===== ========================== =====================

Run 7 is run 6's top again after the host-bus multicycle constraints were written with the slice
pins as path ends (in run 6 they matched no path): cfg_clk's worst slack went from -198 ps to
-86 ps, and core_clk's worst path is unchanged in kind (-721 ps, the gate controller's idle
terms). The slice's inputs did not change between the two commits.

Run 6 is the state of the repository at its commit: the slice is synthesized for the least period
(580 ps estimate, 74,953 cells) and the top keeps its units in regions. Its worst top paths are
the gate controller's idle terms fed by ``gate_open`` and the wake synchronizers (-688 ps), the
register file's read data into ``s_axi_rdata`` (-198 ps on cfg_clk) and the wake level into its
synchronizer (-190 ps against its one-period bound). The slice's worst paths start at the ingress
FIFO and the pool SRAM's read data. No run has reached detailed routing: the route stage starts
it only within 15 ps of the period.

Layout pictures: ``pdu_place.png`` (top, run 7) and ``pdu_slice_place.png`` (slice, run 6).
