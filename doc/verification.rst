Saitama-TRIG verification
=========================

The testbench ``tb/trig_tb.sv`` drives ``trig_top`` at its pins and compares
every output with the reference model ``model/trig_model.sv``, which was
written from the interface note and not from the RTL. It checks every
``trig_*`` value and the exact cycle of ``trig_valid``, every readout word,
``ro_valid`` stability, ``cfg_rdata`` and both sides of the four-phase
handshake. The SRAM is simulated by ``model/sky130_sram_2kbyte_1rw1r_32x512_8.v``,
our own quiet model of the kit macro, which starts with marked words that no
real record can equal, so a readout of an unwritten word fails.

Runs
----

Each run is one entry of the bench in ``designs/trig_top.json``; the sign-off
command builds the bench with Verilator and runs them all.

.. list-table::
   :header-rows: 1

   * - run
     - what it drives and checks
   * - ``test=workload``
     - valid samples every cycle with noise and injected tracks, ``ro_ready``
       random, several triggers each with a full readout; gives the frame and
       latency figures and the activity for power
   * - ``test=classes``
     - all eight classes at edges, stripe boundaries and ties; class
       priority and lowest position; rows 0 to 7 and 8 to 15
   * - ``test=window``
     - hits one window apart at windows of 8 and 13 periods and at a
       setting of 3, which the core raises to 8 (a hit that expires one
       period late or early changes the trigger), ``ts_sync`` at random
       times, readouts ending in each slot followed by hits in all columns
   * - ``test=readout``
     - triggers soon after reset and after restarts (``n`` and marked
       words), a trigger in column 0, one trigger per recording
   * - ``test=registers``
     - every register, reset values, read-only and unmapped addresses
   * - ``test=core_reset``, ``test=port_reset``, ``test=both_resets``
     - each reset alone and both, at their minimum length, in mid-traffic,
       in each cycle of a register write, with an access in the first cycle
       after each reset ends
   * - ``test=invalid``
     - slots with ``dig_valid`` low
   * - ``test=rate``
     - threshold steps up and down, with rate registers changed while
       ``dig_valid`` is low
   * - ``test=sweep``
     - every pixel's threshold stepping to its own target, timestamps past
       4096, two or three tracks of one class in one map state across every
       stripe pair, and single triggers at 558 of the 1,344 positions
   * - ``test=rate_reset``
     - every rate-loop register written away from its reset value, an
       interval of 1027 periods, then core resets after which only ``CTRL``
       (and in the short rounds ``RATE_INTERVAL``) is written: thresholds
       decoded from the readout must follow the reset values, including an
       interval of 1024 periods

The workload run prints ``FIGURE frame_cycles 8`` and
``FIGURE trigger_latency_cycles 10`` (limits 8 and 11), measured at the pins.

The four-state run (``make fourstate``, Icarus with the kit's cell models)
drives a track through both resets and fails on any unknown ``trig_*``,
``ro_valid``, ``cfg_ack`` or ``cfg_rdata``, and on ``ro_data`` while valid.
``make fourstate-selftest`` removes the reset of ``trig_class`` in a copy of
the RTL and expects that run to fail.

Results
-------

Results on the RTL after the closure changes of run r11 (per-stripe winner,
read pairs, addressed configuration) and the ``rate_reset`` run, at depth 6.
Rows that name run r09 or earlier were not repeated.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench, sign-off command, all runs
     - pass (``signoff run signoff/trig_top.toml --only design,bench``)
   * - bench, runs repeated with seeds 1 to 7
     - pass
   * - mutants, ``trig_top``
     - 30 of 30, and 19 of 20 in control logic. The survivor is bit 14 of the
       rate interval count, which needs an interval of over 16,384 periods.
   * - mutants, ``pixel_stripe`` (all runs, tested in place as
       ``dut.u_stripe0`` to ``u_stripe3``)
     - 29 of 30, and 18 of 20 in control logic. Survivors: a hit row and
       ``visit_valid`` that lose their reset, and a hit-row clock gate enable
       stuck at 1, none of which changes an output in any run. Before the
       ``rate_reset`` run, three mutants that apply the last configuration
       write again after a core reset survived as well.
   * - coverage, ``trig_top``, all runs together
     - lines 99.6% (496 of 498), branches 99.1% (230 of 232). Not reached:
       the port sequencer's fall-back from an unused state code and the reset
       synchronizer's scan bypass.
   * - four-state run
     - pass, 24 triggers and 506 readout words; its self-test fails as
       intended
   * - scan shift (``make scan-shift``), placed databases
     - all 4 partition chains (1598 to 1599 flops) and all 21 top chains
       pass, every scan flop on exactly one chain; the self-test's two
       broken chains fail
   * - scan shift, final netlists (partition of run r12, top of run r17)
     - the partition's 4 chains pass (128 s of simulation); the top's 21
       chains pass with the partitions' final netlists inside, 3,302 shift
       cycles (872 s of simulation). On the partition of run r08 and the
       top of run r10 they passed as well.
   * - gate-level simulation by the sign-off command, the partition's
       synthesized and final netlists in the top bench
     - first run (r07) failed with one seed: the trigger result registers
       behind their clock gate kept their start values through a reset that
       was low from time zero. After they moved to the free clock with an
       enable, every run passes on both netlists (r08).

The three partition mutants that survive have no better test yet. They need
a run that reads a hit row or ``visit_valid`` before its first write after
reset, and one that checks clock gating of a hit row, which no output shows.
The scan shift run checks shift alone, not capture.

Known weaknesses:

* The bench's runs take about 33 s of simulation in the partition's
  sign-off against a budget of 40 s, so a further run has little room.
* The index map and the reset values of the partition configuration are
  written out in both ``rtl/reg_bank.sv`` and ``rtl/config_input.sv``, and
  no check compares the two files. Only the bench runs, through the rate
  loop's behaviour, would show a difference.
