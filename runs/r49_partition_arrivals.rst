Run r49: partition clock pins aimed again in the top's ECO rounds
=================================================================

What was run
------------

- The machine was new and the build folder empty. ``make
  pixel_stripe-views`` on commit ``fae37f1`` built the partition from its RTL
  (22:30 to 00:32 UTC), and the steps of ``make signoff`` after its views
  step followed: ``make trig_top-finish`` built the top from synthesis, and
  the partition's sign-off ran beside it.
- The top's first ECO round started at 02:12 on commit ``cb9e1c2``. It was
  stopped in its clock balance, before the new partition step, when the
  calibration below showed that the step's estimate needed flat timing's
  offset; commit ``610245a`` adds it, and ``make trig_top-finish`` ran the
  ECO rounds again from the routed top (5_route) at 02:22. The stages before
  the ECO rounds are the same on ``fae37f1`` and ``610245a``.

Partition
---------

``SIGNOFF PASS pixel_stripe``, 29 passed: setup +0.000513 ns at ss, hold
+0.150 ns at ff, power 18.75 mW, the figures of runs r33, r35 and r48. Its
ECO rounds gave the figures of earlier runs (second round: setup 0.000 ns at
ss by its own extraction, hold +0.146 ns at ff, no router violation or
antenna net).

Top before the ECO rounds
-------------------------

The tree stage's aims on the global route were r48's: ``u_stripe0/core_clk``
2.522 ns wanted, -0.025 ns off; ``u_stripe3`` +0.232, ``u_stripe2`` +0.249,
``u_stripe1`` +0.405 ns off, with no tree net within reach to move them
earlier. The first route ended with no violation; the three antenna rounds
found 12, 1 and 0 pins.

Calibration (trial cal49)
-------------------------

The ECO round reads its own extraction of 5_route (the kit's maximum RC for
ss and minimum for ff). Before its clock changes it estimates each
partition's registers at the pin's arrival plus the model's
``max_clock_tree_path`` (2.653 ns at ss, 1.045 at ff). ``scripts/flat_timing.tcl``
was run by hand on the same layout with the round's SPEF as the top's
(``FLAT_TOP_NETLIST`` written from 5_route.odb, ``FLAT_TOP_SPEF`` the round's
``eco_slow.spef`` or ``eco_fast.spef``; the partition's from its sign-off),
func mode. Partition mean less the top's registers' mean, in ns:

.. code-block:: text

                  ss estimate   ss flat   ff estimate   ff flat
   top mean          5.276      5.278        1.961       1.959
   u_stripe0        +0.005     +0.017       +0.098      +0.005
   u_stripe1        +0.327     +0.242       +0.196      +0.082
   u_stripe2        +0.132     +0.046       +0.108      -0.003
   u_stripe3        +0.272     +0.167       +0.163      +0.047

Flat timing less the estimate: -0.105 to +0.012 ns at ss (mean -0.066) and
-0.116 to -0.093 at ff (mean -0.108). Those means are
``partition_offset`` in ``flow/trig_top/clock_eco.tcl``.

The cause
---------

On 5_route every partition stands within the limits by flat timing (ss
+0.017 to +0.242, ff -0.003 to +0.082). On r48's final layout, whose stages
up to the global route gave the same aims and so, as far as was read, the
same routed top, the clock report gave u_stripe0 -0.397, u_stripe1 -0.173,
u_stripe2 -0.363 and u_stripe3 -0.241 ns at ss. Each partition moved by
-0.408 to -0.415 ns against the top's registers between the routed top and
the final layout, where only the ECO rounds change the clock. The ECO log
below gives each round's estimate before its clock changes, after its swaps
and after the new step.

Status at this record
---------------------

The top's ECO rounds are running on commit ``610245a``. At the start of
the first round, with the offset, the estimate gives u_stripe0 -0.061,
u_stripe1 +0.261, u_stripe2 +0.066 and u_stripe3 +0.206 ns at ss, and
-0.010 to +0.088 at ff, against the top's registers at 5.276 and 1.961 ns;
the sinks span 4.927 to 5.892 ns at ss (skew 0.965) and 1.865 to 2.152 at
ff (0.287). The partition step has not yet run on this layout, and the top
has not been signed off.
