Shift budgets of the partition's slot and scan ports
====================================================

The budget check on the final top of run r17 found 32 of 704 partition
ports over their shift budgets at ss: ``dig_valid`` and ``dig_slot`` at 22.4
to 24.9 ns against 21.0, and the west pair's scan ports at 24.6 to 26.3 ns
against 24.0. The table had given those 3 mm routes, from the pins at the
south centre and the east edge to the far partitions, about 1 ns after the
top pins' 20.0 ns; the top's routes take up to 4.9 and 6.3 ns at ss. The
partition's own shift paths had 21.255 ns of setup slack at ss under the
old budgets (run r12), so the shift budgets of slot and scan became 26.0
and 28.0 ns (``constraints/pixel_stripe_budget.tcl``). The flow's SDC
times the func budgets only, so neither level's layout or views change.

.. code-block:: text

   check-budgets shift ss   704 timed, 0 failing   (was 32 failing)
   check-budgets shift ff   704 timed, 0 failing
   worst shift slack at ss  u_stripe3 dig_valid +1.128 ns, u_stripe1 scan_out +1.694 ns

The partition's full sign-off run again, with ``--record``, on the layout of
run r12:

.. code-block:: text

   setup/shift/ss_100C_1v60  +18.449 ns   (was +21.255)
   SIGNOFF OPEN pixel_stripe (not signed off): 25 passed; open: slack, clocks, electrical

Its other figures are those of run r12 (setup -0.334 ns at ss in func, hold
+0.107 ns, 0 router violations, DRC, LVS and antennas clean); ``signoff.csv``
did not change. The func budgets are unchanged, and 13 ports still miss
them at ss (run r17).
