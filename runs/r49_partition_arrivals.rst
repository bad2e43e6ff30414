Run r49: partition clock pins aimed again in the top's ECO rounds
=================================================================

What was run
------------

- The machine was new and the build folder empty. ``make
  pixel_stripe-views`` on commit ``fae37f1`` built the partition from its RTL
  (22:30 to 00:32 UTC), and the steps of ``make signoff`` after its views
  step followed: ``make trig_top-finish`` built the top from synthesis, and
  the partition's sign-off ran beside it.
- The top's ECO rounds were started three times from the routed top
  (5_route), each by ``make trig_top-finish``; the stages before them are
  the same on every commit named here.

  1. 02:12, commit ``cb9e1c2``: stopped in the first round's clock balance,
     before the new partition step, when the calibration below showed that
     the step's estimate needed flat timing's offset (commit ``610245a``).
  2. 02:22, commit ``610245a``: the first round ran through its routing and
     was stopped before the second, since its partition step had lost
     parasitics in STA (below; commit ``cd6ef73`` mends it).
  3. 03:27, commit ``cd6ef73``: the first round ran to its end at 04:54;
     the second was running when this record was written.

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

Second start: the first round on commit 610245a
------------------------------------------------

The round's log, from its own extraction of 5_route (the same figures as
the first start up to its stop):

.. code-block:: text

   before the round's clock changes: top registers 5.276 ns at ss, 1.961 at ff
       u_stripe0 -0.061 -0.010   u_stripe3 +0.206 +0.055
       u_stripe2 +0.066 +0.000   u_stripe1 +0.261 +0.088
   clock balance before:  ss 4.927 to 5.892 ns (skew 0.965), ff 1.865 to 2.152 (0.287)
   after 6 passes:        ss 5.527 to 5.881 ns (skew 0.355), ff 2.029 to 2.153 (0.124)
   after the swaps: top registers 5.718 ns at ss, 2.087 at ff
       u_stripe0 -0.504 -0.136   u_stripe3 -0.236 -0.071
       u_stripe2 -0.376 -0.126   u_stripe1 -0.182 -0.038

So the swaps moved the top's registers 0.442 ns later at ss and 0.126 at
ff, and every partition by that much against them: the cause, seen inside
one round. The partition step then kept one clkbuf_16 at u_stripe3's pin
(-0.225 to -0.032 ns at ss) and took back those it tried at u_stripe0,
u_stripe2 and u_stripe1, on the sinks' skew. After it the log gave
u_stripe0 -0.671 ns and the sinks' skew at ss 0.452 ns, with no change to
the layout but u_stripe3's buffer: a pin that leaves a net takes that
net's parasitics out of STA, and they stay out when it comes back, so the
trials were timed, and the round's hold repair ran, without the wire of
those nets. A one-off session on 5_route with the round's SPEF showed it: a
clkbuf_16 at u_stripe0's pin gave the pin +0.194 ns and its net's other
load -0.046 ns with the old net's parasitics gone; with the SPEF read again
the pin stood +0.290 ns later and the other load where it was; taken back
and read again, both stood where they started. Commit ``cd6ef73`` reads
the round's SPEF again after each new buffer and each one taken back. The
same session, with the top's means moved by 0.44 ns at ss and 0.13 at ff
in its own script, took u_stripe3 from -0.234 to +0.122 ns and u_stripe2
from -0.374 to -0.010 at ss with the sinks' figures unchanged; u_stripe0's
buffer was refused there on slew, since that session did not set the
tree's worst pin, which the round uses as the limit at a tree buffer's
input.

Third start: the first round on commit cd6ef73
----------------------------------------------

The round repeated the second start's figures up to its swaps (the same
balance, 3035 s). Its partition step, with the SPEF read again after each
buffer:

.. code-block:: text

   after the swaps:        u_stripe0 -0.504 -0.136   u_stripe3 -0.236 -0.071
                           u_stripe2 -0.376 -0.126   u_stripe1 -0.182 -0.038
   u_stripe0  two clkbuf_16 kept (-0.504 -> -0.214 -> -0.017 at ss), a third taken back (+0.178)
   u_stripe3  one clkbuf_16 after its own clkbuf_block_55 (-0.236 -> +0.120)
   u_stripe2  one clkbuf_16 kept (-0.376 -> -0.013), a second taken back (+0.183)
   u_stripe1  one clkbuf_16 taken back (-0.182 -> +0.177, no lower cost)
   every clkbuf_8 in place of a clkbuf_16 was refused on the partition pin's slew
   after the step:         u_stripe0 -0.017 +0.021   u_stripe3 +0.120 +0.070
                           u_stripe2 -0.013 +0.014   u_stripe1 -0.182 -0.038
   sinks after the step:   ss 5.527 to 5.881 ns (skew 0.355), ff 2.029 to 2.153 (0.124), as after the swaps

The round then repaired slew and hold, routed the changed nets and ran its
three antenna rounds (estimate after them: setup -0.832 ns at ss, hold
+0.071 ns at ff, no slew or capacitance pin, 0 router violations, 2
antenna nets). The second round's own extraction of that layout, before its
clock changes:

.. code-block:: text

   top registers 5.688 ns at ss, 2.075 at ff
   u_stripe0 +0.005 +0.045   u_stripe3 -0.004 +0.017
   u_stripe2 -0.104 -0.027   u_stripe1 -0.213 -0.046
   sinks: ss 5.221 to 5.882 ns (skew 0.661), ff 1.921 to 2.157 (0.236)

So after one round every partition stood within the limits by the
estimate, and the routed wires had spread the top's sinks again, as they
did on r48 (its second round began at 5.225 to 5.887 ns).

Third start: the second round's clock changes
---------------------------------------------

The second round's balance needed four passes (33 swaps) and left the
sinks at 5.519 to 5.875 ns at ss (skew 0.356) and 2.020 to 2.143 at ff
(0.123). Its partition step, by the round's estimate:

.. code-block:: text

   after the swaps:   u_stripe0 -0.016 +0.036   u_stripe3 -0.025 +0.008
                      u_stripe2 -0.125 -0.036   u_stripe1 -0.234 -0.055
   u_stripe1  one clkbuf_16 kept (-0.234 -> +0.124 at ss)
   u_stripe0, u_stripe2, u_stripe3: a further clkbuf_16 taken back each
              (+0.338, +0.229, +0.330: no lower cost); clkbuf_8 refused on slew
   after the step:    u_stripe0 -0.016 +0.036   u_stripe3 -0.025 +0.008
                      u_stripe2 -0.125 -0.036   u_stripe1 +0.124 +0.084
   sinks after the step: skew 0.356 ns at ss, 0.123 at ff

These figures precede the round's routing and are the estimate's, not the
clock report's.

Status at this record
---------------------

The second ECO round of the third start was routing when this record was
written, and the session ends before it, the top's finish and sign-off
can run. The recipe of ``6_1_fill.odb`` removes both rounds' databases
before it starts, so the next run of ``make trig_top-finish`` runs both
rounds again from 5_route. No layout of the mended flow has been finished
or signed off, and the clock report has not run on one.
