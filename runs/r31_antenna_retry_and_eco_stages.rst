Antenna rounds past a pin without access point, and ECO rounds in the flow
==========================================================================

What was run
------------

Scratch trials on two routed layouts of the previous session, on 2026-12-27
and 28, each in a clone of its own with its build folder:

- run r29's layout (``make signoff`` on commit ``ca82f22``): its routed
  partition and its routed top, with sign-off's extraction of each;
- run r30's layout (commit ``fb3455f``, the top's clock gates re-tapped on
  the built tree, on r29's partition), whose first antenna round had stopped
  with DRT-1231.

Each ECO figure below is the round's own figure line (``eco_figures.log``):
worst setup and hold by corner, slew and capacitance pins at the slow corner,
router violations and antenna nets, with sign-off's extraction at the start
and the round's own extraction (OpenRCX, the kit's rules) after each
detailed route. The flow's SDC leaves ``scan_en`` free, so its setup figure
at the top is not sign-off's (below).

The antenna round that stopped (run r30's top)
----------------------------------------------

.. code-block:: text

   [INFO GRT-0015] Inserted 402 diodes.
   [ERROR DRT-1231] Pin u_matcher1/class_valid\[2\]$_DFF_PN0_/RESET_B does not have access point

- The pin's net (``net4486``, a reset net) got no diode in the round. The
  pin has three preferred access points in the database before and after
  ``pin_access`` in a fresh session, and the router's pin access lists 4 pins
  without an access point in every session, the first routes of r29 and r30
  included, which reached this pin.
- Taking the round's diodes off the pin's net: none to take; the try stopped
  the same way.
- Mirroring the cell in its footprint (R0 to MY) and removing the wires of
  its six nets: DRT-0206, ``net4486`` not connected. Mirrored with the wires
  left: 461 violations after the first pass's first tenth, 80 at its end,
  then DRT-0206 with ``u_matcher1/_0057_`` and ``net4486`` each one pin short.
- Removing the wires of every net whose global route passes the cell (41
  nets) after the same diodes: the round finished, and the two rounds after
  it started from 18 and 8 nets over the rule and the last ended with none
  by the flow's own check. That is now the flow's retry (commit
  ``e0bcbd5``, ``flow/common/antenna_round.tcl``): a try that stops with
  DRT-1231 adds the pin to the round's list, and the next try clears the
  pin's neighbourhood, up to four tries a round.

``signoff run signoff/trig_top.toml`` on that layout, finished by the flow,
in the trial clone (its pending rows and partition report were those of the
older commit, so its verdict there is no figure of the project): routing,
KLayout DRC and antennas pass (0 nets over the rule), clocks pass, setup
+1.498 ns at ss, hold +0.086 ns at ff, 11 slew pins and 1 capacitance pin
at ss (``u_select/_238_/Y`` 2.267 ns against 1.437, ``u_select/_244_/Y``,
three SRAM data pins, ``u_matcher0/_2320_/Y`` 75.52 fF against 75.08).

ECO rounds on the routed partition (run r29's)
-----------------------------------------------

Two rounds of ``flow/common/eco.tcl``: repair_design, setup repair by sizing
alone (``-skip_buffering -skip_gate_cloning -skip_buffer_removal``) with a
setup margin of 0.1 ns, hold repair, legalization with every unchanged cell
locked, detailed routing of the changed nets only, antenna rounds.

.. code-block:: text

   round 1            slow setup  hold (ff)  slew  cap  router  antenna
   start (sign-off)   -0.122      +0.137     0     1    2       0
   repair_design      -0.083                 0     0
   repair_setup       +0.061      +0.137
   repair_hold        +0.061      +0.144         (191 cells changed, 267 nets to route)
   detailed_route     -0.053      +0.145     0     0    0       2     (416 s)
   antenna round      -0.052      +0.146     0     0    0       0     (304 s)
   round 2
   start (own)        -0.052      +0.146     0     0    2       0
   repairs            +0.086      +0.146         (3 cells up, 4 pin swaps, 6 hold buffers)
   detailed_route      0.000      +0.146     0     0    0       0     (292 s)

The repair's estimate on the changed nets was 0.11 ns better than their
extraction after routing in the first round, which the 0.1 ns margin is
for. The router count of 2 at each start is the router's own check of the
loaded layout, which sign-off's routing check passed on r29's. The second
round's worst path is exactly at zero by its own extraction. This is now
``pixel_stripe-finish`` (commit ``54c79a3``): the flow's route, two rounds,
then the flow's finish on the last round's result.

ECO rounds on the routed top
----------------------------

The flow's SDC gives the routed top of run r29 a worst setup of -0.38 ns:
its path-delay group, ``scan_en`` into ``u_port``'s registers
(``u_port/state[0]`` SCE), which sign-off's func mode holds still by case
analysis and its shift mode passes. So the setup and hold repairs are left
out at the top.

.. code-block:: text

   r29's top          slow setup  hold (ff)  slew  cap  router  antenna
   start (sign-off)   -0.376      +0.091     21    1    8       1
   v1: repair_design, setup and hold repair (137 cells, 231 nets)
     repairs          +0.073      +0.150     6     0
     detailed_route   -0.008      +0.149     22    8    0       15    (541 s)
     repair_antennas                         44    8                  stopped
   v2: repair_design alone (65 cells, 158 nets)
     repair_design    -0.376      +0.091     6     0
     detailed_route   -0.383      +0.094     21    7    0       13    (456 s)
     repair_antennas                         43    7                  stopped

   r30's top after the antenna rounds above
   start (sign-off)   -0.643      +0.086     11    0    11      0
   v3: each driver of a pin over its limit takes its family's strongest master
     upsizing         (u_select/_238_ and _244_ mux2i_1 -> mux2i_4, two buf_2 -> buf_16;
                       three hold delay cells have no stronger master)
                                             3     0
     detailed_route   -0.641      +0.086     3     0    0       0     (245 s)
   v4: as v3, and a buf_8 at the output of each delay cell left
     upsizing                                0     0     (7 cells, 15 nets)
     detailed_route   -0.647      +0.085     0     0    0       0     (236 s)

The two ``u_select`` muxes take both data inputs from the matchers' tie
cells, so STA holds their outputs constant and the resizer leaves them: its
repair_design on r30's global route found 2 slew violations where
``report_check_types`` listed 8 pins, 6 of them on these two nets; sign-off
times their select transitions. v4 is now the top's ECO round in the flow
(commit ``15db6d4``, ``ECO_REPAIR_DESIGN=upsize``). Its capacitance count at
the start is 0 where sign-off counted 1 pin 0.44 fF over on the same
layout, so a pin that close to its limit may stay.

Not done
--------

None of the ECO results above went through sign-off: they were judged by the
rounds' own extraction. The full flow with all three changes is run r33.
