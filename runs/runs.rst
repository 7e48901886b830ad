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
8      33a33df   pdu_slice  final (GDS)      -1.9 (so)  -0.011     +4.7 (so) 79 edges,    0     96,049 cells, 13,769 um2,  r05_slice_routed
                                                                             free tracks        74%
9      14b034c   pdu        global route     -731.7     -          -         2 tracks at  -     -                          r06_top_port_strip
                            after tree                                       placement
10     b68d582   pdu        clock tree       -418.6     -          -         stops        -     -                          r07_top_trunk
                                                                             (channels)
11     204ba4f   pdu_slice  final (GDS)      +5.7 (so)  0          -1.8 (so) 0 after      0     96,742 cells, 13,808 um2,  r08_slice_signoff
                                                                             repair             73%
11     204ba4f   pdu        placement        -373.7     -10.98     -         8 tracks     -     -                          this table
12     19312be   pdu_slice  final (GDS)      -4.0 (so)  -0.022     (so) met  0 after      0     -                          this table
                                                                             repair
13     874eb67   pdu        placement        -171.7     -1.63      +29.5     13 tracks    -     -                          r09_top_tree
13     874eb67   pdu        clock tree       -266.0     -56.7      +1.5      GRT-0116     -     5,520 hold buffers         r09_top_tree
                                                                             after tree
14     e3c1f33   pdu_slice  final (GDS)      -4.0 (so)  -0.022     +8.6 (so) 0 after      0     98,582 cells, 13,871 um2,  this table
                                                                             repair             73%
14     e3c1f33   pdu        clock tree       -319.8     -16.67     -         GRT-0116     -     5,598 hold buffers         this table
15     fc9f2f2   pdu        detailed route   -173.8     -63.2      -96.2     4 edges,     368   218,712 um2                r10_top_routed
                            (ECO stops)      (GR)       (GR)       (GR)      free tracks
16     ecc9786   pdu_slice  final (GDS),     -6.8 (so)  -0.010     +2.4 (so) 0 after      0     14,144 um2                 r11_slice_signoff
                            whole sign-off                                   repair
16     9526a17   pdu_slice  final (GDS)      +2.5 (so)  0          +5.2 (so) 0 after      0     97,302 cells, 14,238 um2,  this table
                                                                             repair             72%
17     c96b194   pdu_slice  final (GDS)      met (so)   0          met (so)  0 after      0     -                          this table
                                                                             repair
17     c96b194   pdu        global route     -649.0     -188.0     -7.1      139 edges,   -     58,437 instances placed    this table
                            after tree                                       free tracks
                                                                             after tree
18     f41f64d   pdu        final (GDS)      -50.4      -5.85      -26.1     11 edges,    0     49,508 cells               r12_top_final
                                                                             free tracks
19     f41f64d   pdu        final (GDS)      -63.4      -20.2      -21.2     11 edges,    0     50,365 cells               r12_top_final
                                                                             free tracks
20     966ff9b   pdu        final (GDS)      -132.6     -11.5      -18.1     1,003 edges  0     55,206 cells, 70%          r12_top_final
                                             (so)       (so)       (so)
21     ac80035   pdu_slice  final (GDS)      +1.8 (so)  0          +6.4 (so) 0 after      0     96,939 cells, 14,193 um2,  this table
                                                                             repair             72%
25     65c7cac   pdu_slice  final (GDS)      met (so)   0          met (so)  0 after      0     -                          this table
                                                                             repair
25     65c7cac   pdu        final (GDS)      -157.4     -12.85     -87.5     -            0     57,663 cells, 70%          this table
                                             (so)       (so)       (so)
26     65c7cac   pdu_slice  final (GDS),     +1.8 (so)  0          +6.4 (so) 0 after      0     96,939 cells, 14,110 um2   this table
                            whole sign-off                                   repair
27     30cd9bf   pdu        final (GDS),     -112.2     -          -65.1     -            0     -                          r13_top_windows
                            ECO of run 25                          (FF)
28     aa76914   pdu        global route     -163.2     -          -         -            -     -                          r13_top_windows
                            (stops)
29     30cd9bf   pdu        detailed route   -89.4      -10.3      -96.3     -            7     -                          r13_top_windows
                            (ECO stops)      (GR)       (GR)       (GR)
30     aa76914   pdu        final (GDS)      -152.8     -6.93      -37.6     -            0     58,632 cells               r13_top_windows
                                             (so)       (so)       (so)
31     aa76914   pdu        final (GDS),     -152.8     -6.93      -37.6     -            -     58,632 cells               this table
                            whole sign-off   (so)       (so)       (so)
32     733a5cd   pdu_slice  final (GDS)      +1.9 (so)  0          +0.9 (so) 0 after      0     96,143 cells, 72%          this table
                                                                             repair
32     733a5cd   pdu        final (GDS)      -80.1      -7.91      -42.9     -            0     57,689 cells, 70%          this table
                                             (so)       (so)       (so)
35     wip       pdu_slice  placement        -10.2      -0.037     -         -            -     12,660 um2, 64%            r14_slice_placement_relay_gates
36     wip       pdu_slice  final (GDS)      -8.5 (so)  -          +3.7 (so) 0 after      0     96,779 cells, 72%          r14_slice_placement_relay_gates
                                                                             repair
37     cdfdc5d   pdu_slice  final (GDS)      +1.3 (so)  0          +2.1 (so) 0 after      0     97,479 cells, 73%          r14_slice_placement_relay_gates
                                                                             repair
38     571c369   pdu        clock tree       -53.3      -4.70      -88.2     -            -     -                          r14_slice_placement_relay_gates
39     wip       pdu        final (GDS)      -58.4      -3.20      -67.1     -            0     56,552 cells               r14_slice_placement_relay_gates
                                             (so)       (so)       (so)
40     wip       pdu        clock tree       -          -          -         -            -     -                          r14_slice_placement_relay_gates
                            (stopped)
41     wip       pdu        final (GDS)      -97.7      -5.98      -61.3     -            0     58,747 cells               r14_slice_placement_relay_gates
                                             (so)       (so)       (so)
42, 43 wip       pdu        clock tree       -          -          -         -            -     -                          r14_slice_placement_relay_gates
                            (stopped)
44     wip       pdu        detailed route   -          -          -         -            222   -                          r14_slice_placement_relay_gates
                            (ECO stops)
45     wip       pdu        detailed route   -          -          -         -            21    -                          r14_slice_placement_relay_gates
                            (ECO stops)
46     wip       pdu        global route     -167.8     -59.5      -         -            -     -                          r14_slice_placement_relay_gates
                            (stops)          (GR)       (GR)
47     cdfdc5d   pdu        final (GDS)      -82.8      -          -22.4     -            0     57,609 cells               r14_slice_placement_relay_gates
                                                                   (FF)
48     32b1556   both       final (GDS)      -          -          -         -            0     -                          this table
                            (CI, stopped)
49     330e740   pdu_slice  final (GDS)      +1.3 (so)  0          +2.1 (so) 0 after      0     97,479 cells, 73%          this table
                                                                             repair
49     330e740   pdu        final (GDS)      -81.6      -9.83      -34.3     -            0     57,609 cells               this table
                                             (so)       (so)       (so)
50     wip       pdu        placement        -41.5      -0.041     +21.9     0            -     219,298 um2, 69%           r15_top_scan_order_hold_trim
51     639154b   pdu        final (GDS)      -90.7      -11.0      -29.7     0 at         0     56,532 cells               r15_top_scan_order_hold_trim
                                             (so)       (so)       (so)      placement
52     wip       pdu        detailed route   -135.0 at  -          -         -            21    -                          r15_top_scan_order_hold_trim
                            (stopped)        GR
53     wip       pdu        clock tree       -          -          -         -            -     -                          r15_top_scan_order_hold_trim
                            (stopped)
54     wip       pdu        final (GDS)      -109.6     -6.53      -21.1     -            0     56,214 cells               r15_top_scan_order_hold_trim
                                             (so)       (so)       (so)
55     11e9049   pdu        final (GDS)      -94.1      -4.61      -21.8     -            0     56,212 cells               r15_top_scan_order_hold_trim
                                             (so)       (so)       (so)
56     584ca1d   pdu_slice  final (GDS)      +1.3 (so)  0          +2.1 (so) -            0     97,479 cells, 73%          this table
56     584ca1d   pdu        final (GDS)      -94.1      -4.61      -21.8     0 at         0     56,212 cells               this table
                                             (so)       (so)       (so)      placement
57     584ca1d   pdu_slice  final (GDS),     +1.3 (so)  0          +2.1 (so) -            0     97,479 cells, 73%          this table
                            SIGNOFF PASS
61     77ce8df   pdu        gate-level runs  -          -          -         -            -     -                          r16_relay_clocks_crossings
                            (run 55)
62     wip       pdu        global route     -195.7 at  -          -         7,828        -     -                          r16_relay_clocks_crossings
                            (stopped)        tree                            markers
63     6485424   pdu        final (GDS)      -68.3      -10.7      -5.9      0 at         0     -                          r16_relay_clocks_crossings
                                                                             placement
64     wip       pdu        final (GDS)      -78.3      -4.0       -21.1     -            0     -                          r16_relay_clocks_crossings
65     wip       pdu        final (GDS)      -81.8      -2.63      -22.1     -            0     -                          r16_relay_clocks_crossings
66     wip       pdu        final (GDS)      -84.6      -1.97      -32.0     0 at         0     -                          r16_relay_clocks_crossings
                                             (so)       (so)       (so)      placement
67     wip       pdu        global route     -          -          -         5,600        -     -                          r16_relay_clocks_crossings
                            (stopped)                                        markers
68     ca509ed   pdu        final (GDS)      -52.3      -1.20      -43.9     0 at         0     -                          r16_relay_clocks_crossings
                                             (so)       (so)       (so)      placement
69     wip       pdu        global route     -193.0     -13.2      -         -            -     -                          r16_relay_clocks_crossings
                            (stopped)
70     267c038   pdu_slice  final (GDS)      +1.3 (so)  0          +2.1 (so) -            0     97,479 cells, 73%          this table
70     267c038   pdu        final (GDS)      -52.3      -1.20      -43.9     0 at         0     56,898 cells               this table
                                             (so)       (so)       (so)      placement
71     aa78ec1   pdu        final (GDS)      -55.5      -1.17      -43.2     0 at         0     56,895 cells               r16_relay_clocks_crossings
                                             (so)       (so)       (so)      placement
72     aa78ec1   pdu_slice  final (GDS)      +1.3 (so)  0          +2.1 (so) -            0     97,479 cells, 73%          this table
72     aa78ec1   pdu        final (GDS)      -55.5      -1.17      -43.2     0 at         0     56,895 cells               this table
                                             (so)       (so)       (so)      placement
73     db8397c   pdu        final (GDS)      -55.5      -1.17      -43.2     0 at         0     56,895 cells               this table
                                             (so)       (so)       (so)      placement
74     wip       pdu_slice  final (GDS)      -7.11      -          -         -            0     -                          r17_slice_defects
75     wip       pdu_slice  final (GDS)      -0.09 (so) -          (so) met  -            0     92.016 um wide, 20,323 um2 r17_slice_defects
75     wip       pdu        global route     -          -          -         overflow     -     -                          r17_slice_defects
76     wip       pdu_slice  final (GDS)      -2.53      -          -         -            0     92.016 um wide             r17_slice_defects
77     wip       pdu_slice  final (GDS)      +0.8 (so)  0          +6.7 (so) -            0     99,232 cells, 89.424 um    r17_slice_defects
                                                                                                wide, 63.0% at floorplan
77     wip       pdu        global route     -          -          -         1,131 spots  -     -                          r17_slice_defects
78     wip       pdu        final (GDS)      -108.4     -1.613     -74.3     0            0     51,894 cells               r17_slice_defects
                                             (so)       (so)       (so)
79     c16331c   pdu_slice  final (GDS)      +0.8 (so)  0          +6.7 (so) -            0     99,232 cells, 73%          r17_slice_defects
80     2bc2dd0   pdu        final (GDS)      -83.7      -          -71.9     0            0     51,894 cells               r17_slice_defects
82     c16331c   pdu        final (GDS)      -85.7      -          -25.3     0            0     51,898 cells               r17_slice_defects
83     c16331c   pdu        final (GDS)      -108.4     -1.752     -49.9     0            0     51,898 cells               r17_slice_defects
                                             (so)       (so)       (so)
84     wip       pdu        ECO (stopped)    -          -          -         -            -     -                          r17_slice_defects
81     c16331c   pdu_slice  sign-off         +0.8 (so)  0          +6.7 (so) -            -     13 checks passed, ended    r17_slice_defects
                            (stopped)                                                           by the memory limit
85     c16331c   pdu        sign-off items   -          -          -         -            -     slew over at 133 pins;     r17_slice_defects
                            alone                                                               clocks passes
87     0a79525   pdu_slice  sign-off items   -          -          -         -            0     DRC, routing, clocks, SDC  r17_slice_defects
                            alone                                                               and RTL pass
86     499c41f   pdu_slice  final (GDS)      +0.8 (so)  0          +6.7 (so) -            0     99,232 cells, 73%          this table
86     499c41f   pdu        final (GDS)      -108.4     -1.752     -49.9     0            0     51,898 cells               this table
                                             (so)       (so)       (so)
88     555156d   pdu_slice  global route     -75.9      -          -         -            -     -                          r18_ring_pool_refusals
89     9b2486c   pdu_slice  final (GDS)      +0.5 (so)  0          +1.2 (so) -            0     97,639 cells               r18_ring_pool_refusals
90     9b2486c   pdu        final (GDS)      -55.1      -1.408     -31.0     0            0     53,257 cells               r18_ring_pool_refusals
                                             (so)       (so)       (so)
91     2a0d243   pdu_slice  final (GDS)      -2.85      -0.009     +11.0     -            0     99,088 cells               r18_ring_pool_refusals
92     aaa1105   pdu_slice  final (GDS)      +3.0 (so)  0          +4.4 (so) -            0     98,570 cells               r18_ring_pool_refusals
93     aaa1105   pdu        global route     -215.5     -20.0      -         0            -     -                          r18_ring_pool_refusals
94     2a0d243   pdu        final (GDS)      -59.1      -1.169     -16.4     0            0     53,561 cells               r18_ring_pool_refusals
95     2a0d243   pdu_slice  sign-off slack   +0.2 (so)  0          +6.3 (so) -            -     30 of 30 items             r18_ring_pool_refusals
96     2a0d243   pdu_slice  final (GDS)      +0.2 (so)  0          +6.3 (so) -            0     99,088 cells               r18_ring_pool_refusals
96     2a0d243   pdu        final (GDS)      -49.1      -0.790     -28.4     0            0     53,561 cells               r18_ring_pool_refusals
                                             (so)       (so)       (so)
97     2a0d243   pdu        mutants,         -          -          -         -            -     27/30, 15/20; 100% lines,  r18_ring_pool_refusals
                            coverage                                                            99.4% branches
98     e6c9dad   pdu_slice  clock tree       -53.9      -4.709     -         -            -     78,410 synthesized         r19_ring_slot_short_headers
                            (stopped)
99     f4100a7   pdu_slice  final (GDS)      -3.05      -0.004     +8.1      -            0     100,417 cells              r19_ring_slot_short_headers
100    f4100a7   pdu        detailed route   -          -          -         0            664   -                          r19_ring_slot_short_headers
                            (stopped)
101    f4100a7   pdu_slice  sign-off slack   -3.2 (so)  -0.003     +3.1 (so) -            -     29 of 30 items             r19_ring_slot_short_headers
102    31f55ab   pdu        detailed route   -          -          -         0            392   -                          r19_ring_slot_short_headers
                            (stopped)
103    f4100a7   pdu_slice  sign-off clocks  -          -          -         -            -     -                          r19_ring_slot_short_headers
                            (stopped)
104    e7dfa14   pdu_slice  clock tree       -          -          -         -            -     -                          r19_ring_slot_short_headers
                            (stopped)
105    9ed4962   pdu_slice  final (GDS)      -1.36      -0.003     +10.0     -            0     102,232 cells              r19_ring_slot_short_headers
106    9ed4962   pdu        final (GDS)      -47.9      -0.690     -28.3     0            0     49,680 cells               r19_ring_slot_short_headers
107    9ed4962   pdu_slice  sign-off slack,  -1.2 (so)  -0.002     +5.3 (so) -            -     29 of 30; clocks 13 of 13  r19_ring_slot_short_headers
                            clocks           (so)
108    7dd813d   pdu_slice  final (GDS)      +2.23      0          +10.4     -            0     102,232 cells, 10.4% SLVT  r19_ring_slot_short_headers
109    7dd813d   pdu_slice  sign-off slack   +3.1 (so)  0          +5.4 (so) -            -     30 of 30 items             r19_ring_slot_short_headers
110    7dd813d   pdu        final (GDS)      -52.4      -0.918     -21.2     0            0     48,477 cells, 2.1% SLVT    r19_ring_slot_short_headers
111    54e22f3   both       CI (stopped)     -          -          -         -            -     bench 22 of 23 items       r19_ring_slot_short_headers
112    7dd813d   pdu        sign-off slack   -58.7      -0.465     -32.2     -            -     29 of 36 items             r19_ring_slot_short_headers
                                             (so)       (so)       (so)
113    7dd813d   pdu_slice  sign-off items   -          -          -         -            -     5 checks pass              r19_ring_slot_short_headers
114    7dd813d   pdu        sign-off         -          -          -         -            -     slew over at 118 pins      r19_ring_slot_short_headers
                            electrical
115    b46395c   both       CI               -          -          -         -            -     14 of 14 steps, 86 min     r19_ring_slot_short_headers
116    7dd813d   pdu        sign-off clocks  -          -          -         -            -     12 of 13 items             r19_ring_slot_short_headers
117    59d1740   pdu_slice  final (GDS)      +2.23      0          +10.4     -            0     102,232 cells, 10.4% SLVT  r20_slice_whole_signoff
118    2782af0   pdu_slice  sign-off         -          -          -         -            -     9 of 9 items               r20_slice_whole_signoff
                            crossings
119    2782af0   pdu_slice  sign-off, whole  +3.1 (so)  0          +5.4 (so) -            -     24 checks pass; gatesim,   r20_slice_whole_signoff
                                                                                                power, ir fail
120    59d1740   pdu        final (GDS)      -52.4      -0.918     -21.2     0            0     48,477 cells, 2.1% SLVT    r20_slice_whole_signoff
121    fdba799   pdu_slice  sign-off power,  -          -          -         -            -     17.99 mW; drop 0.16%       r20_slice_whole_signoff
                            ir
122    fdba799   pdu_slice  sign-off gatesim -          -          -         -            -     synth 12 of 12 tests;      r20_slice_whole_signoff
                            (stopped)                                                           final 3 of 12 by then
123    fdba799   both       CI               -          -          -         -            -     14 of 14 steps, 142 min    r20_slice_whole_signoff
124    6b92bd7   pdu_slice  final (GDS)      +2.23      0          +10.4     -            0     102,232 cells, 10.4% SLVT  r20_slice_whole_signoff
125    6b92bd7   pdu_slice  sign-off, whole  +3.1 (so)  0          +5.4 (so) -            -     SIGNOFF PASS, 28 checks    r20_slice_whole_signoff
126    6b92bd7   both       CI               -          -          -         -            -     14 of 14 steps, 148 min    r20_slice_whole_signoff
128    (trial)   pdu_slice  global route     -59.5      -3.99      +0.8      -            -     79,064 cells synthesized   r21_ring_slot_cuts
129    (trial)   pdu_slice  final (GDS)      +4.35      0          +7.85     -            0     105,493 cells, 10.9% SLVT  r21_ring_slot_cuts
130    f60c2e3   pdu_slice  final (GDS)      -2.90      -0.005     +7.1      -            0     100,102 cells, 9.8% SLVT   r21_ring_slot_cuts
131    a17a37d   both       CI (stopped)     -          -          -         -            -     bench item not ended       r21_ring_slot_cuts
132    f60c2e3   pdu_slice  sign-off, whole  -3.9 (so)  -0.006     -         -            -     stopped; slack, electrical r21_ring_slot_cuts
133    2e73143   pdu_slice  ECO, final (GDS) +4.32      0          +11.5     -            0     102,152 cells, 9.6% SLVT   r21_ring_slot_cuts
134    2e73143   pdu_slice  sign-off items   +4.4 (so)  0          +6.0 (so) -            -     6 items pass               r21_ring_slot_cuts
135    2e73143   both       CI               -          -          -         -            -     bench item fails           r21_ring_slot_cuts
136    2d6e377   pdu        bench item       -          -          -         -            -     not ended at landing       r21_ring_slot_cuts
====== ========= ========== ================ ========== ========== ========= ============ ===== ========================== =====================

``signoff.csv`` holds the slice's figures, written by the sign-off command itself from its whole
run 119 and, for power, from run 121. Run 125's record item reads every one of them as measured.

Runs 50 to 55 are described in ``r15_top_scan_order_hold_trim.rst``. Run 56 is a clean clone of
commit 584ca1d through ``.ci/run``, with an empty HOME: all 14 steps pass and none stands open,
in 76 min 57 s. The bench passes its 23 items with the twelve runs at 34.6 s together, mutants
catch 27 of 30 and 15 of 20 in control logic, and coverage is 100% of lines and 99.7% of
branches. The slice rebuilds exactly as run 49, and the top as run 55, whose sign-off slack
(setup -94.1 ps, hold -21.8 ps) stands open as listed. Run 57 is the slice's whole sign-off run
on the same databases, rebuilt on this machine (six cores, beside other runs, 1 h 49 min):
``SIGNOFF PASS``, with all 26 checks that apply passing, among them its own mutant draw (26 of
30, 19 of 20 in control logic), gate-level runs (24 items), IR drop (0.21%), DRC and LVS. It
wrote ``signoff.csv``. Run 58 is sign-off's bench on the bench of commit 204051f, with the race
case of finding S17 spread over all eight slices: 23 of 23 items, the twelve runs in 37.3 s
together, 7.1 s of them in core_reset. Run 59 is sign-off's electrical check alone on run 55's
layout: slew over the limit at 123 pins at the slow corner (88 typical, 85 fast), worst 0.527 ns
at the landing buffers' inputs, where the south row's pl wires end after some 290 um over the
north slices; capacitance passes at every corner and mode, and every port has its buffer. Run 60
is sign-off's clocks check alone on the same layout (59 min): port registers up to 82.8 ps from
their mean clock arrival at the slow corner (relay 2 at 675.6 ps, mean 592.8 ps, 1,172 of 3,000
over 35.5 ps), 72.3 ps at the typical and 69.0 ps at the fast corner; its other ten items, clock
slew among them, pass.

Runs 61 to 69 and 71 are described in ``r16_relay_clocks_crossings.rst``. Run 61 is sign-off's
gate-level item alone on run 55's layout: all 96 runs on both netlists pass. Runs 63 to 68
start from run 51's placement, the placement that the commits build; runs 62, 67 and 69 change
placement and stop at global route. Run 66 is sign-off's clocks check alone on its layout (60
min): every port register is within its limit at every corner, so the check's only failure is
the open item that it no longer needs. Run 68 is the top that commit ca509ed builds: sign-off's
slack check reads setup -52.3 ps on 64 ends (1.20 ns) and hold -43.9 ps, mostly at the relays;
its clocks check passes as run 66's does, its electrical check reads slew over the limit at 99
pins and its ir item 1.846% on VDD and 1.892% on VSS. The own checks of ``make signoff`` ran on
run 55's layouts at commit d20fb59 (trunk, flat timing, power ratio, SLVT, scan, four-state,
scan enable, and sign-off's ir item at each level), and the trunk report, flat timing, power
ratio and SLVT share again on run 68; their figures stand in the open items and the README.
Run 70 is a clean clone of commit 267c038 through ``.ci/run``, with an empty HOME: all 14
steps pass and none stands open, in 75 min 56 s. The bench passes its 23 items with the twelve
runs at 35.3 s together, mutants catch 27 of 30 and 15 of 20 in control logic as in run 56, and
coverage passes. The slice rebuilds as run 56, and the top's final layout is run 68's, identical
up to the name of the trunk's wire rule, so its sign-off slack (setup -52.3 ps, hold -43.9 ps)
stands open as listed. Run 72 is a clean clone of commit aa78ec1 through ``.ci/run``: all 14
steps pass in 76 min 23 s, and the top's final layout is run 71's, with sign-off's slack check
reading setup -55.5 ps and hold -43.2 ps as listed. Run 71 is run 68 with one more pair of M8
straps along the north port strip: sign-off's ir item reads 1.610% on VDD and 1.583% on VSS.

Run 21 is the slice with the RTL fixes of commit ac80035 (the deferred rx reset abort, the refused
segment's lineage, the pool's spare rule for a continuation, the command row) with the tag cache
gates clocked one stage late: sign-off's slack check passes all 30 items. Its whole sign-off run
passed placement, size, structure, design, grid, crossings and equiv before the machine's
out-of-memory killer ended it, so no record was written.

Run 22 is sign-off's function groups (design, bench, mutants, coverage) on commit e0f8856, with
the rx reset and refused-segment fixes in: every bench run passed, coverage read 99.8% of lines
and 99.5% of branches, and the mutants 25 of 30 (83.3%, against 85%) and 15 of 20 in control
logic. Run 23 is the sign-off bench on the bench of commit b08e653 (the pool cases in): 23 of
23 items, the twelve runs in 33.1 s together. Run 24 is sign-off's function groups on commit
0eb1105 (the bench of run 23, the RTL before the relays' read-slot copies): design, bench and
coverage pass, and the mutants 27 of 30 and 15 of 20 in control logic, so both bars pass; the
survivors are 2 and 16 (clock activity only), 23 (a context SRAM enable stuck on, whose extra
reads are never used), and 96, 97, 104, 106 and 107 in control logic.

Run 25 is CI's clean build of commit 65c7cac, four threads, 48 min 55 s: 13 steps pass, none
fail or stand open. The slice reproduces run 21 and passes sign-off's slack check. The top, on
the views of that slice, routes with no violation and passes the route check in both modes,
early sign-off, the floorplan check and equivalence in five jobs; sign-off's slack check reads
setup -157.4 ps (ev_ready into the ev port stage, 184 ends) and hold -87.5 ps (pl3_ready into
relay 3, shift mode, fast corner), both listed. The bench passes 23 of 23 items with the runs
at 40.1 s together, coverage 100% of lines and 99.7% of branches, mutants 27 of 30 and 15 of
20 in control logic.

Run 26 is the slice's whole sign-off run on the databases of run 25 (one run at six cores, 1 h
40 min, at most 9.4 GB): 22 checks pass, among them slack, DRC, LVS, IR, power, crossings,
equivalence and coverage, and it wrote ``signoff.csv``. Its own mutant draw catches 24 of 30 over
all modules (the bar is 26) and passes in control logic, and every gate-level run from a random
or all-ones start stops at 1 ns on the pair stage's ``fence_tag_held`` assertion; both stand
open. Runs 27 to 30 restart the top from run 25's databases (``r13_top_windows.rst``).

Run 48 is a clean clone of commit 32b1556 through ``.ci/run``: every run of the bench stopped at
start-up under Verilator, on a ``wait`` for a task's own variable in the race case of finding
S17 (the simulator had run it), and the slice's floorplan check failed on a clock inverter cell
(CKINV) that setup repair at placement put into a scan chain. Its slice steps otherwise passed
(route, slack, equivalence, early sign-off), and it was stopped once the top had placed. Commit
330e740 polls the count instead; commit 09dd080 lets the check pass through CKINV cells, and
the check then passes on that build's placement.

Run 49 is a clean clone of commit 330e740 through ``.ci/run``, with an empty HOME: 13 of its 14 steps pass in 84 minutes, with the top's slack step open as listed (setup -81.6 ps on ``ev_ready`` into the event port, output setup -38.5 ps on relay 3's outputs, hold -34.3 ps on ``pl6_ready`` into slice 6 in shift mode at the fast corner), and the slice's floorplan check fails as in run 48.
The bench passes its 23 items, but its twelve runs took 61 s alone (30.4 s in core_reset); mutants
catch 27 of 30 and 15 of 20 in control logic; coverage is 100% of lines and 99.7% of branches.
Both levels rebuild exactly as runs 37 and 47.

Runs 35 to 47 are described in ``r14_slice_placement_relay_gates.rst``. A commit of ``wip``
marks a configuration that was run from a working tree and never committed as such; the record
gives its changes. Run 37 is the slice that this commit builds, and run 55 the top that it
builds on that slice.

Run 32 is a clean clone of commit 733a5cd run through ``.ci/run`` with an empty HOME, beside run
31 on the same machine: 14 steps pass and none stands open, in 82 min 53 s. The bench now runs
alone first, and its twelve runs took 30.7 s together; mutants (27 of 30, 15 of 20 in control
logic) and coverage (100% of lines, 99.7% of branches) run beside the flows. With the route and
ECO stages reading the port budgets on their wires, both levels changed: the slice passes
sign-off's slack check (+1.9 ps, hold +0.9 ps), and the top reads setup -80.1 ps (``pl2_ready``
into relay 2's read-slot copies) and hold -42.9 ps (``pl3_ready`` into relay 3 in shift mode,
and slice 7's pool write data into its SRAM, both at the fast corner), the top's best sign-off
figures so far.

Run 31 is the top's whole sign-off run on run 30's layout, with the slice views of run 25 and
the configuration of commit aa76914 (four cores, beside other runs). Size, structure, design,
equivalence, rtl, coverage, bench, mutants, grid, crossings, power, placement, parasitics,
corners, LVS, sdc, constrained and exceptions pass. Slack misses as in run 30; electrical reads
slew over the limit at 100 pins (worst 0.808 ns at relay 2's entry D pins, the south row's pl
wires across the north row); clocks reads port registers up to 74.8 ps from their mean arrival
(1,388 of 3,000 over 35.5 ps, the relays); gatesim passes the 48 runs on the final netlist from
random and all-ones starts, and the build of the synthesized netlist's bench was stopped at its
time-out. IR drop reads 2.12% on VDD and 2.19% on VSS against the top's 1.5%, at the north port
strip over the relays. DRC, routing and macros pass. Levels fails because the slice's GDS was
judged by run 26 in another build folder, and record because the run was made without
``--record``. It took 3 h 49 min and at most 28.6 GB.

Run 33 is sign-off's gate-level check of the slice on run 25's netlists with the changed reset
guards of commit 5095d5e: all 24 items pass, from random and all-ones starts on both netlists.
Run 34 is sign-off's bench and mutants of the slice with the bench of commit 08293dd: the bench
passes and the slice's own draw catches 26 of 30 over all modules and 18 of 20 in control logic
(survivors 4, 18, 20 and 30; 4 keeps the slice's gate open, 20 changes the placement address
only while pl_valid is low, 30 the write buffer's order at four entries, which the bench never
reaches, and 18 only a reset race that the bench does not drive).

Rows marked (so) are sign-off's slack check on the final layout (slow corner for setup, every
corner and mode for hold); the others are the flow's own figures.

Run 11 is CI's clean build of both levels at commit 204ba4f. The slice went through clock tree,
route, ECO and finish with no router violation, and sign-off's slack check read +5.7 ps of setup
and -1.8 ps of hold in shift mode at the slow and typical corners (tag_resp into the tag cache
register that the tree clocks a stage late); commit b8e5ce1 keeps 12 ps of hold in hand in the
ECO for that. The top placed at -373.7 ps (the tag unit's held answer, slice input pins and the
pl port crossings) with 8 tracks of overflow, and its clock tree stage stopped in hold repair at
the buffer limit (RSZ-0060) on about 1,300 rx input ends. The whole build took 17 minutes.

Run 12 is CI's clean build of the landed commit, with the placer's carry fix and the ECO's 12 ps
hold margin: sign-off's slack check reads setup -4.0 ps on ``tag_resp_len`` into the tag cache
(13 ends) and no hold miss. The top is as in run 11.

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

Run 14 is CI's clean build of commit e3c1f33 at four threads, the landed layout. The slice is as
in run 12 (sign-off's slack check: setup -4.0 ps on ``tag_resp_len``, 13 ends, hold +8.6 ps). The
top placed at -166.1 ps (TNS -2.01 ns), its tree stage ended with ``core_clk`` registers at 579.9
to 614.0 ps and 34.1 ps of skew across the hierarchy, and the global route after it stopped with
overflow in the pair channels (GRT-0116).

Run 13 is the top's netlist of run 11 with the layout fixes of commit 874eb67 and its rx
constraints, at six threads (``r09_top_tree.rst``): the clock tree stage ends with hold met for
the first time, and the global route after it overflows in the pair channels.

Run 15 is the top on the narrowed event port at six threads (``r10_top_routed.rst``): the pair
channels no longer overflow, detailed routing ends with 368 violations, and the ECO stage stops
on shorts, so there is no final layout of the top. Run 16 is the slice on the same RTL: its
whole sign-off run (``r11_slice_signoff.rst``), and the layout with the tag response pins
grouped and the framer's late clock stage, whose sign-off slack check reads setup +2.5 ps and
hold +5.2 ps. Run 17 is CI's clean build of commit c96b194 at four threads, 32 minutes: 10 steps pass, 3 are open. The slice's sign-off slack check passes all 30 items. The top places and passes early sign-off and the floorplan check, its tree stage ends at -75.0 ps (hold -14.1 ps), and repair at global route leaves -649 ps (the host bus acknowledge into the register file, -436 ps, and the pointer synchronizers), so the route stage stops before detailed routing.

Runs 88 to 95 lay out the slice and the top after the ring, pool, refusal and rate fixes, at
eight threads (``r18_ring_pool_refusals.rst``). Run 88 stopped at global route; run 93 is the top
on run 92's trial slice, stopped at global route. Run 96 is CI's clean build of commit 2a0d243.
Its 13 other steps pass in 142 minutes; its mutant step failed on a folder that a stopped earlier
try had left (``r18_ring_pool_refusals.rst``), and run 97 is that step alone on the same clone.

Runs 98 to 116 lay out the slice and the top after the ring slot and 8-byte header fixes, at eight
threads (``r19_ring_slot_short_headers.rst``). Runs 98, 100, 102 and 104 were stopped, and run 103
(sign-off's clocks item on run 99) was stopped once run 99 was replaced. Run 108 is the ECO stage
again on run 105's routed database. Run 111, CI's clean build of commit 54e22f3, was stopped
after sign-off's bench item failed in Verilator, which took a method call inside an
assignment pattern of the ring slot case as 0; run 115 is CI's clean build of commit b46395c.

Runs 117 to 126 are the slice's whole sign-off run and its record (``r20_slice_whole_signoff.rst``).
Runs 117 and 120 are both levels built again on a new machine at eight threads, and repeat runs
108 and 110 exactly. Run 119 failed the gate-level, power and IR checks on time-outs; runs 121
and 122 are those checks alone with the time-outs tripled. Run 124 builds the slice again on
another new machine, run 125 is its whole sign-off run, which passes, and run 126 is CI's clean
build of commit 6b92bd7.

Runs 128 to 136 lay out the slice after the ring slot fixes (``r21_ring_slot_cuts.rst``). Run 128
was stopped at global route and run 129 set aside. Run 131, CI's clean build of commit a17a37d,
was stopped in its bench item once run 132 showed the slice's layout failing sign-off. Run 132,
the slice's whole sign-off run on run 130, was stopped at landing. Run 133 is run 130 with the new
ECO stage, which CI's clean build of commit 2e73143 (run 135) reproduces. Run 136 is sign-off's
bench item alone on a clean clone of commit 2d6e377.

Run 86 is CI's clean build of commit 499c41f at four threads (the router at eight), 125 minutes:
all 14 steps pass, with the top's sign-off slack open as listed. Its layouts repeat runs 79 and
82 and its top's slack check repeats run 83. The bench's build took 64 minutes of it.

Layout pictures: ``pdu_final_run110.png`` (routed top, run 110), ``pdu_slice_final_run108.png``
(routed slice, run 108), ``pdu_final_run94.png`` (routed top, run 94), ``pdu_slice_final_run91.png``
(routed slice, run 91), ``pdu_final_run82.png`` (routed top, run 82), ``pdu_slice_final_run79.png``
(routed slice, run 79), ``pdu_final_run71.png`` (routed top, run 71), ``pdu_final_run68.png`` (routed
top, run 68), ``pdu_final_run55.png`` (routed top, run 55), ``pdu_slice_final_run49.png``
(routed slice, runs 49 and 57), ``pdu_route_run15.png`` (routed top, run 15), ``pdu_cts_run13.png`` (top after the tree, run 13), ``pdu_place.png`` (top, run 7), ``pdu_slice_place.png`` (slice, run 6),
``pdu_slice_final.png`` (routed slice, run 8) and ``pdu_cts.png`` (top after the tree, run 10).
