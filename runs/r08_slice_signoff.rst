Run 11: the slice's first whole sign-off run
============================================

We ran ``signoff run signoff/pdu_slice.toml`` whole on the layout of CI's clean build at commit
204ba4f (run 11), with four cores. It took 1 h 58 min. The figures are in ``signoff.csv``, which
the run wrote itself (``--record``).

Result: 22 checks passed, 4 failed (slack, gatesim, rtl, mutants), and 8 had nothing to judge.

============= ======== ==========================================================================
Check         Result   Lines from the report
============= ======== ==========================================================================
drc, lvs      pass     0 DRC violations; LVS traced metal and vias to the cells' pins (the kit has
                       no LVS deck)
grid, ir      pass     static drop 0.19% (1.3 mV) against the slice's 0.5%
clocks        pass     latency 217 ps at the slow corner, skew 81 ps, clock slew 35 ps
electrical    pass     13 of 13
crossings     pass     7 of 7, after the FIFO's half-beat words were listed
power         pass     18.3 mW over the workload window (clock 8.7 mW)
coverage      pass     lines 99.4%, branches 98.7%
bench         pass     16 of 16 items, line rate 100%
slack         fail     setup +5.7 ps; hold -1.3 ps (SS) and -1.8 ps (TT) in shift mode on
                       ``tag_resp`` into ``u_placer.cache_fresh``
gatesim       fail     every run from an all-ones start: the top's event-queue assertion
                       ``store_never_overflows`` fires before the synchronized core reset reaches
                       the queue
rtl           fail     86 registers differ in the placer's tag cache: the RTL of the placer
                       changed while the run went on (commit 4892097), so the layout and the RTL
                       it was compared with are not of one commit
mutants       fail     23 of 30 caught against 26; control 17 of 20
============= ======== ==========================================================================

The hold miss comes from a register that the tree clocks a stage late for useful skew. The flow
read 6 ps in hand on that path, sign-off 1.8 ps short, because sign-off counts a port's delay
from a mean clock arrival up to 6 ps earlier. Commit b8e5ce1 gives the ECO a 12 ps hold margin.
On the layout of the landed commit CI's slack check then reads setup -4.0 ps on ``tag_resp_len``
into the tag cache, where the hold buffers for the port's least input delay of 0 cost the setup
side; a least input delay that counts the top's register on the tag path is the next fix.

The assertion that fails in gate-level simulation is in the top's RTL, which the slice's bench
runs around the slice. Its disable term is the synchronized reset, which an all-ones start holds
released for two cycles, so the assertion judges state that no reset has set. The bench and the
RTL runs are not affected.

Not run: the same whole run on the layout of the landed commit, which has the later placer, the
ECO margin and the final bench.
