The top with two ECO rounds
===========================

What was run
------------

Run r34: in run r33's clone, after ``git pull`` of commit ``cec418b`` (the
second top ECO round of ``e8b52be`` and the stage's new prerequisite),
``make trig_top-finish`` from 03:46 to 04:20 UTC: the top's stages up to its
route were up to date, so only the two ECO rounds, the flow's report and
GDS ran; then ``make trig_top-sources`` (no change) and ``signoff run
signoff/trig_top.toml -j 8 --record`` with its own output folder, with the
pending rows ``trig_top:antenna`` and ``trig_top:electrical`` taken out.
The partition and its views are r33's. The project's scripts (budgets, flat
timing, clock report, scan shift, four-state, utilization) were not run on
this layout: their figures in the README stay r33's.

The rounds
----------

.. code-block:: text

   6_1_eco_1   as r33's round, figure for figure: 32 slew and 2 capacitance pins
               at its start, 10 drivers upsized or buffered; after its route and
               three antenna rounds 1 slew pin and 3 antenna nets
   6_1_eco_2   from the first's result and its own extraction: 1 slew pin and 3
               antenna nets; a buf_8 behind u_buffer2/u_ram/hold5232 (addr0[1]);
               after its route 0 slew pins and 3 antenna nets (165 s), after its
               antenna rounds 1, 1 and 0 (171, ..., 187 s); 0 router violations

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN trig_top (not signed off): 28 passed; open: goals
     goals die_area_um2: 4.3526e+06 (at most 3.79e+06)
     antenna nets: pass, 0 nets break an antenna rule
     slew/func/ss_100C_1v60: pass, 0 pins over (worst u_buffer2/u_ram/u_macro/addr0[0] 1.335 ns)
     capacitance/func/ss_100C_1v60: pass, 0 pins over
     port_skew/func/ss_100C_1v60/core_clk: pass 0.32015 ns; clock slew at tt: pass 124.73 ps

Setup at ss +0.871212 ns, hold at ff +0.063033 ns and at tt +0.177387 ns,
0 router violations, KLayout DRC and LVS clean, power 129.37 mW, IR drop
0.969%. The sign-off figures are those of r33's trial of the second round
(``runs/r33_partition_signed_off.rst``) to the last digit, so the flow's
second round, from its own extraction, made the same layout as the trial
from sign-off's. The top's only open item is the die-area goal, which the
row of SRAMs sets (``signoff/pending``). With the partition's
``SIGNOFF PASS`` of r33, both levels now end with no open item but that
goal; neither result comes from a clean checkout of the final commit.
