Run 16: the slice's whole sign-off run on the narrowed event port
==================================================================

The slice of the new RTL (78,226 synthesized cells, 19,145 flops, the framer's queue of two
control headers included) was built at four threads with the route stage's gate at -35 ps, and
``signoff run signoff/pdu_slice.toml`` was run on it whole. The run took 67 minutes. Its layout
came before the tag response pins were grouped and the framer's ``f_to_d1`` took a late clock
stage, so its setup figure is that layout's; sign-off's slack check on the layout with those
two changes read setup +2.5 ps and hold +5.2 ps.

Verdict: SIGNOFF FAIL, 20 checks pass, bench, coverage, mutants and record fail, gatesim and
slack are open.

::

   PASS  placement, design, size, structure, grid, equiv, crossings, parasitics, electrical,
         corners, lvs, rtl, drc, routing, exceptions, constrained, clocks, sdc, power, ir
   OPEN  slack        setup/func/SS: -0.00681 ns, tag_resp to u_placer.cache_current; 2 ends
   FAIL  bench        14 of 16 items passed: run/test=ooo, run/test=resets_random
   ERROR mutants      with no mutant on, run test=ooo does not pass on the RTL as Yosys reads it
   ERROR coverage     run test=ooo of pdu_tb does not pass
   OPEN  gatesim      0 of 24 items passed: fence_tag_stable from seed3 and all ones; ooo and
                      resets_random on every start
   FAIL  record       runs/signoff.csv holds run 11's figures
   ir    drop/VDD 0.20157 % (at most 0.5), drop/VSS 0.22314 %
   power total 19.94 mW on the run test=workload, mode func, corner TT

What it shows:

* The layout checks pass on the new RTL: DRC, LVS, routing, grid, IR drop, clocks, electrical,
  crossings, and the final netlist's equivalence with the RTL.
* The bench fails two runs in the sign-off build. ``ooo`` fails on the bench's allowance for a
  continuing segment after a refused header (13 cycles against 11 before the refusal), and
  ``resets_random`` on a context close that stays busy after an rx reset on slice 4. With a
  failing run, the mutants and coverage checks give no figure.
* Gate-level simulation from a random or all-ones start fires the tag unit's fence assertion
  before the core reset has reached the new lane-pair stages, as the event queue's assertion did
  in run 11.

Not run: the record was not renewed (``--record`` needs another whole run), and the top has no
whole run.
