Runs 117 to 126: the slice's whole sign-off run, its refusal drop crossing and its record
=========================================================================================

``make signoff`` from a clean checkout of commit 59d1740 failed the slice on two items that
``signoff/pending`` did not list. Sign-off's crossings item found one crossing with no entry,
``u_ingress.refuse_drop`` (core_clk) into ``u_ingress.u_core_to_rx.stage1[5]`` (rx_clk), and
its record item read three figures away from ``runs/signoff.csv``: cell area 14,755 against
14,173 um2, excepted endpoints 1,022 against 1,020, and power 17.994 against 19.392 mW. The
record had last been written on an earlier slice, and neither item had been run since the
refusal drop flag came into the ingress FIFO.

Crossing
--------

The drop flag is a level on core_clk that crosses into rx_clk through the same two-flop
synchronizer as the refusal toggle. It rises in the cycle that the core side asserts its hold
request (``core_request_n`` low), which holds the rx side at once through its asynchronous
reset. The request stays asserted for the whole core reset (at least 20 core
cycles, over five rx_clk cycles) and its release crosses back through two more flops, so the
flag has arrived before the hold can end. While the flag is high, the rx side only keeps its acknowledge
cleared and sends no refusal. Its order against the toggle can therefore delay a refusal but
never loses or repeats one. The slice's configuration now lists it as a synchronizer crossing
with that reason (commit 2782af0). Sign-off's crossings item alone on run 117 (run 118) passes 9
of 9 items.

Whole run and record
--------------------

The machine had been replaced, so both levels were built again at eight threads: run 117 (slice)
and run 120 (top) repeat runs 108 and 110 exactly (slice +2.23 / +10.44 ps and 102,232 cells,
top -52.39 / -21.19 ps and 48,477 cells in the flow). Run 119 is the slice's whole sign-off run on
run 117 with ``--record``, at seven cores, in 157 minutes, while the top's layout and then CI's
clean build shared the machine:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 223 s
   PASS  slack        30 of 30 items passed, 884 s
   PASS  clocks       13 of 13 items passed, 6381 s
   PASS  mutants      2 of 2 items passed, 8956 s
   FAIL  gatesim      12 of 24 items passed, 9410 s
           fail final/test=basic: fails from seed1: no verdict after 20 minutes
   ERROR power        0 of 1 items passed, 3895 s
           error run: verilator had not finished after 60 minutes
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL pdu_slice (not signed off): 24 passed; failed: gatesim, power, ir

Every other check passed, among them bench (16 of 16), coverage (100% of lines, 99.6% of
branches), equivalence, the RTL check, LVS, DRC, routing, electrical and the SDC checks. The
mutant draw caught 26 of 30 and 18 of 20 (survivors 19, 21, 26 and 29 in all, 98 and 101 in
control). All twelve gate-level tests pass on the synthesized netlist. On the final netlist,
``basic`` (seed1) and ``errors`` (three seeds) gave no verdict within the standard 20 minutes
and the rest were not started. The power and IR items share one gate-level activity bench,
whose compile had not ended after the standard 60 minutes. The configuration now triples the
tools' time-outs (patience 3, commit fdba799), as the top's does (2).

The record was written from run 119, so it lacks the power figure:

================================ ================ ================
Figure                           Before           Run 119
================================ ================ ================
cell_area_um2                    14,173.4         14,755.3
excepted_endpoints               1,020            1,022
setup_slack_ns                   0.001255         0.003073
hold_slack_ns                    0.002089         0.005377
synth_cells                      78,085           80,908
timed_endpoints                  81,000           82,316
wire_length_um                   638,651          659,535
power_mw                         19.3915          not written
================================ ================ ================

Run 121 is the power and IR items alone with ``--record`` and patience 3, in 136 minutes. The
activity bench compiled in about 100 minutes and both items pass:

.. code-block:: text

   PASS  power        4 of 4 items passed, 7697 s
           total pass 17.99 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed, 8144 s
           drop/VDD pass 0.158 % (at most 0.5), 1.11 mV at clkbuf_0__019708_
           drop/VSS pass 0.16086 % (at most 0.5), 1.13 mV at clkbuf_0__019826_
   N/A   record       1 figures were written to runs/signoff.csv, not compared

The record now holds power_mw 17.9943, the figure that the failing ``make signoff`` had read.
Run 122 is the gate-level item alone with patience 3. Its netlists compiled in about 80 minutes.
It had not finished when these records were committed, and the session's end stopped it. By
then all 48 runs of the twelve tests had passed on the synthesized netlist, and on the final
netlist ``basic``, ``errors`` and ``ooo`` had passed on all four seeds (12 runs of 14 to 16
minutes each, so the 20 minutes of run 119 were too short only while the machine was shared).
``pool`` and ``latency`` were running, and the other seven tests had not started.

Run 123 is CI's clean build of commit fdba799, with an empty HOME, while runs 121 and 122
shared the machine. All 14 steps pass in 142 minutes (86 in run 115 on the earlier machine). It
repeats runs 117 and 120, the slice's slack check (30 of 30) and the top's (setup -58.7 ps, hold
-32.2 ps, as run 112). Sign-off's bench item passes 23 of 23 with the runs at 90 s (45 s in run
115), the top's mutant draw catches 27 of 30 and 15 of 20 with the same eight survivors, and
coverage reads 100% of lines and 99.7% of branches.

Whole run with the record
-------------------------

The machine was replaced again before these commits landed. Run 124 builds the slice again at
eight threads from commit 6b92bd7 into a new build folder, and repeats run 108 exactly (+2.23 /
+10.44 ps in the flow, 102,232 cells). Run 125 is the slice's whole sign-off run on it, without
``--record``, so that the record item compares every figure with ``runs/signoff.csv``. It ran at
eight cores for 186 minutes, the first 148 beside CI's clean build (run 126), and gives the
slice's first ``SIGNOFF PASS``:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 518 s
   PASS  slack        30 of 30 items passed, 785 s
   PASS  clocks       13 of 13 items passed, 5848 s
   PASS  power        4 of 4 items passed, 9244 s
   PASS  ir           2 of 2 items passed, 10489 s
   PASS  gatesim      24 of 24 items passed, 10878 s
   PASS  mutants      2 of 2 items passed, 11165 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pdu_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every gate-level test passes from all four start states on both netlists (24 of 24 items). The
record item reads each of its 23 figures as recorded, among them cell area 14,755 um2, excepted
endpoints 1,022 and power 17.994 mW. The other figures repeat runs 119 and 121: setup +3.07 ps and
hold +5.38 ps, port registers within 24.8 ps of the mean core_clk arrival (35.45 ps allowed),
static drop 0.158% on VDD and 0.161% on VSS, coverage 100% of lines and 99.6% of branches, and
the mutant draw 26 of 30 and 18 of 20 with the same six survivors (19, 21, 26 and 29 in all, 98
and 101 in control).

Run 126 is CI's clean build of commit 6b92bd7 with an empty HOME, beside run 125. All 14 steps
pass in 148 minutes, with the same layouts and slack checks as run 123 (top setup -58.7 ps, hold
-32.2 ps) and sign-off's bench item at 23 of 23 with its runs at 71 s.

Not run here: the top's whole sign-off run, ``make signoff`` in one piece, and ``make
handoff``.
