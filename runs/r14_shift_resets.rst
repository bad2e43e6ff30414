Resets in shift
===============

The full sign-off of run r10 failed shift mode on the reset pins. With
``scan_mode`` high the reset synchronizers are bypassed, so a reset pin
drives every asynchronous reset directly. Its 20 ns shift budget then met the
13.333 ns bound between the clocks on the way to the other clock's
acknowledge synchronizer (recovery), and the first synchronizer stage missed
removal. During shift the tester holds both resets inactive, because a reset
that moved would clear the chains through the bypass, so the shift SDC now
sets both reset pins to 1 by case analysis, and the reset crossing entry for
shift is gone. Func times the resets as before.

The layout, netlist and views of run r10 were timed again with ``signoff run
--only`` on the timing, crossing and SDC checks, before and after the change:

.. code-block:: text

   before  recovery/shift/ss_100C_1v60  fail  -16.667 ns, core_rst_n to u_port/u_ack_sync/sync_out$_DFF_PN0_/RESET_B
           removal/shift/ss_100C_1v60   fail  -0.39694 ns, core_rst_n to u_core_reset/u_stages/first_stage$_DFF_PN0_/RESET_B
   after   setup/shift/ss_100C_1v60     pass  3.996 ns
           hold/shift/ss_100C_1v60      pass  0.56507 ns
           crossings                    pass
           sdc                          pass (read, no_help, derate, period, at 3 corners)

.. list-table::
   :header-rows: 1

   * - figure, shift at ss
     - before
     - after
   * - recovery
     - -16.667 ns
     - no check (resets held)
   * - removal
     - -0.397 ns
     - no check (resets held)
   * - setup / hold
     - 3.996 / 0.565 ns
     - 3.996 / 0.565 ns

The project's flat timing (``scripts/flat_timing.tcl``) on the same netlists
and parasitics passes shift at both corners with the change: setup 3.996 and
hold 0.474 ns at ss, setup 10.485 and hold 0.102 ns at ff.

The partition's shift mode passed recovery (21.153 ns) and removal
(0.522 ns) on its 24 ns reset budget before the change and is left as it is.
Not run: the same check on the reworked top, which was not routed in this
work.
