Saitama-TRIG design review
==========================

The plan was reviewed before design work, by reviewers who had no part in it
and worked concrete cases through it. A second reading of the plan and the
requirements added cases R2-1 to R2-5. The floorplan change that followed the
first top placement (a taller die with a north band, fenced matchers and
registered configuration pins) was reviewed the same way, in cases R3-1 to
R3-8. Case R3-9 came from a run of the changed floorplan. The closure
revision (band sized from cut counts, reshaped partition with hit pins on its
centre-side edge, per-stripe winner, read pairs and the addressed
configuration write) was read by one reviewer who had only the requirements
and the plan, in cases R4-1 to R4-11. Each row gives the
failing case, its severity, the fix or the reason for none, and the test or
run that covers it.
Bench runs are named as in ``designs/trig_top.json``.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Ring addressed by the timestamp: with window 20, ``ts_sync`` moves the
       timestamp from 50 to 0, expiry re-reads records already subtracted (a
       zero count wraps to 127) and live records are overwritten before they
       expire.
     - high
     - Ring addressed by a free-running ``ring_period`` that ``ts_sync``
       never touches; the timestamp is record data only.
     - bench ``test=window`` (``ts_sync`` at random times, every readout
       word against the model); assertion in ``stripe_buffer`` that no zero
       count is decremented
   * - DR-2
     - During readout the map still held the track, so the matcher fired a
       second trigger with the old class and position after the restart.
     - high
     - Map and matcher valid bits cleared when the pause begins; a valid bit
       travels with every matcher stage.
     - bench ``test=readout`` (one ``trig_valid`` per track, none after
       restart)
   * - DR-3
     - Readout ends in any slot, so recording restarted mid-period; expiry
       then subtracted unwritten columns or left columns in the map for ever.
     - high
     - Recording starts only at a period boundary; expiry is armed after
       exactly ``W`` whole periods.
     - bench ``test=window`` (readouts ending in each of the 8 slots, hits in
       all columns afterwards, no false trigger)
   * - DR-4
     - The register file holds random words after power-up or scan; with the
       sum reset to 0 the sum stays wrong for ever.
     - high
     - Fill count per slot: the replaced word and the old sum read as zero
       for each pixel's first ``BOXCAR_DEPTH`` valid visits, no hit before.
     - four-state Icarus run (``make fourstate``); every record against the
       model. Gate-level runs from random starts are not run yet.
   * - DR-5
     - A trigger 10 periods after a start with window 96 streamed 96
       periods, 86 of them stale or random.
     - medium
     - Stream ``n = min(W + 1, p - s + 1)`` periods, with ``n`` in the
       header.
     - bench ``test=readout`` (triggers 3 and 10 periods after reset and
       after a restart, SRAM model preset to marked words)
   * - DR-6
     - The row did not close: partitions stand at full height, and the row
       had no width for the centre, the SRAM channels, bays or the south
       strip.
     - high
     - Every member of the row enters the sizing; the larger of the area
       and row rules sets the outline; the row is reworked before a
       shortfall is accepted. Not taken: counting routing corridors as
       keep-outs, because the requirement counts all area left free.
     - floorplan run with ``scripts/outline`` and ``make check-floorplan``
   * - DR-7
     - One long SRAM side carries 40 port-0 inputs on met4, the other
       ``dout1``; without rows between the SRAMs the capture flops landed
       150 to 550 um from their pins, over the 27.6 fF limit.
     - high
     - A gap with rows at each outer write side, and a shared pair channel
       with rows for the capture registers.
     - global-route overflow in the gaps and pairs; electrical check on
       ``dout1``
   * - DR-8
     - Every AND5 output registered in the strip and reduced in the centre
       made about 800 nets across a cut of about 600 tracks.
     - high
     - Positions reduced in place to 72 bits a stripe; latency unchanged.
     - net count across the S1/centre cut at the first top placement
   * - DR-9
     - The west and east edges beside full-height partitions had no room for
       46 register-port and 38 scan pins, and the north channel over P1 had
       too few tracks.
     - high
     - End bays, and a placed north region over the partitions.
     - pin placement and global-route overflow over P1 and P2
   * - DR-10
     - Partitions flush with the south edge left 320 sample ports with no
       buffer.
     - medium
     - A south strip of two rows under the partitions for the port buffers.
     - sign-off electrical check on the first placed top
   * - R2-1
     - A track completed in column 0 of period ``p``: the pause stopped the
       writes before column 3, so the readout had a stale word or missed the
       completing hit; columns 1 to 3 still held period ``p - 8``, outside
       the eight periods sent.
     - high
     - Finish writing period ``p`` after the trigger, then stream periods
       ``p - n + 1`` to ``p`` with ``n = min(W + 1, p - s + 1)``.
     - bench ``test=readout`` (trigger in column 0, every record that formed
       the track in the stream)
   * - R2-2
     - The expiry read shared the write's cycle, so an expired column left
       the map two cycles after the new one entered and a track of hits one
       window apart fired.
     - high
     - Expiry read issued two cycles ahead; new and expired records update
       the counters on the same edge.
     - bench ``test=window`` (hits exactly one window apart)
   * - R2-3
     - A slot with ``dig_valid`` low shifted the circular history by one, so
       every sum kept an error until reset.
     - high
     - ``dig_slot`` advances every cycle; history, pointer and fill are
       indexed by slot and change only on valid visits; every record is
       still written, with invalid pixels as no hit.
     - bench ``test=invalid``
   * - R2-4
     - A port reset during a write cleared address and data while the core
       could still sample them, writing a wrong value.
     - high
     - Address, data and direction held in port registers without reset,
       reloaded only at the next accepted request; minimum reset lengths
       stated.
     - bench ``test=port_reset`` (reset in each cycle of a write, value
       read back is the old or the new one)
   * - R2-5
     - The slope classes had two readings each, and the class codes and
       anchors were not given.
     - medium
     - A table of the eight classes with code, offsets and anchor in the
       interface note.
     - bench ``test=classes``
   * - R3-1
     - The die of 5114.28 x 1022.72 um leaves about 1.91 mm2 free, so the
       top's 199,687 um2 of cells (with scan flops) start at 10.9%, against
       44% of the requirements, and the miss was not carried as one.
     - high
     - Kept as a miss with its figure and cause in ``signoff/pending`` and the
       README. The band is set by routing, and no outline that holds it meets
       44%.
     - ``make outline`` prints the figure; ``signoff/pending``
   * - R3-2
     - The band is sized from the 601 nets of the unfenced placement. With
       the matchers fenced, the S1/centre cut should carry about 346 nets and
       the configuration, and the band over the partitions about 170 to 250,
       so 330 um is more than needed (260 um over the SRAMs would give a die
       13% smaller).
     - medium
     - Not changed in this pass. The fenced placement's cut counts are
       recorded, and a smaller band needs a new partition outline and a new
       run of both levels.
     - ``make trig_top-report`` cut counts, run r06
   * - R3-3
     - The column widths are left over from the row, and with the hit pins on
       the partition's east edge each gap carried 64 hit and 48 SRAM nets,
       which need at least 43 um against the 22.5 um of a gap and its halo.
     - medium
     - Hit pins moved to the partition's north edge at the corner towards the
       centre, and each column's net count and width stated in the plan.
     - floorplan check (hit pins towards the centre), global route overflow
   * - R3-4
     - ``dig_valid`` and ``dig_slot`` feed all four partitions from one pin
       set at the south centre, up to 3.1 mm of route (3.3 ns), against the
       3.2 ns that an 8.5 ns budget leaves after the 5.3 ns input delay.
     - medium
     - Own budget group ``slot`` of 10.0 ns. Both are registered at the
       partition's pins, which leaves the partition 2.9 ns.
     - ``make check-budgets`` on the placed top
   * - R3-5
     - The configuration register stage and the partition's budget table were
       not in the plan, nor whether the copies have a reset.
     - low
     - Both added to the plan. Only ``rate_enable`` is reset, and the other
       copies take the bank's reset values during a core reset of at least
       four cycles.
     - bench ``test=core_reset``, ``test=rate``; four-state run
   * - R3-6
     - The SRAM's typical view was derated by 10% for the slow corner, where
       the kit's cells are about twice as slow as typical.
     - low
     - Late derate 2.2 and early derate 0.6, from the kit's buf_2 and dfxtp_1
       (1.9 and 2.1 times at ss, 0.71 and 0.64 at ff). The half-cycle read
       still leaves about 5.1 ns.
     - sign-off timing at both corners
   * - R3-7
     - The height rule gave no halo or margin values, so the SRAMs' south
       clearance could not be checked.
     - low
     - Halos (2.5 um on the sides and top) and the south strip stated in the
       plan. The SRAMs' south edge carries no pin.
     - floorplan check
   * - R3-8
     - The power feed was not stated, and met5 fed from the short edges
       needs about 0.76 um of strap width per rail per mA for 24 mV at
       mid-die.
     - low
     - The plan states the feed at both ends of every met5 strap, and the
       IR-drop run uses those points as its sources.
     - sign-off ``ir``
   * - R3-9
     - Found by global routing after the tree, not by the reviewers: cells
       in the pair channels and gaps (capture and read-address registers,
       readout entries) had nets to other columns at their own height. No
       track crosses an SRAM, and the way round runs 1.3 mm through the band,
       so 125 nets were routed over the SRAMs and the route overflowed by
       4,973.
     - high
     - Soft blockages keep every column below the band free of cells, so all
       top cells stand in the band and the columns carry wires only. The
       capture registers move up to about 700 um from the ``dout1`` pins,
       about 0.8 ns of the half cycle. This case was not put to a separate
       review.
     - global route overflow of the top, sign-off setup on the SRAM read
       paths
   * - R4-1
     - The band's usable tracks were counted without the power grid. Where a
       met4 strap joins the met1 rails, its via stack blocks the met3 tracks
       next to each rail, so a cut across a strap has about 1.57 usable
       tracks per micron, 144 in 92 um, against about 153 nets at the mouth.
     - high
     - Judged on the placed top by global routing with the real grid before
       any change to the band: no overflow over the inner partitions at
       placement (run r11) or after the tree (run r13). The alternative fix
       is a taller band (about 112 um, 4.40 mm2).
     - global-route congestion over the inner partitions, runs r11 and r13
   * - R4-2
     - The outer partition's 64 hits climb a 30 um channel, which holds about
       48 to 59 usable tracks if it carries rows, cells and straps.
     - high
     - The channels between the partitions carry no rows and no cells (the
       keep-outs already cut them). With met2 at 0.2 and met4 at 0.1 the
       channel between ``u_stripe2`` and ``u_stripe3`` still overflowed at its
       top, so global routing keeps every met2 and met4 track at the top
       (run r13, no overflow).
     - floorplan check (no row or cell in a channel), global-route overflow
   * - R4-3
     - The partitions have clearance to the top's rails only at their south
       edge. The band's rails and the strip's rows also end at their north
       and east edges.
     - medium
     - Rows already stop a 2.5 um halo short of every partition's west, east
       and north edges, and only the south strip runs under them, so only
       the south edge needed the lift.
     - KLayout DRC and LVS of the routed top
   * - R4-4
     - A lift of 0.48 um is not a multiple of the met3 pitch, so every hit pin
       on the partition's east edge stands 0.20 um off the top's met3 tracks.
     - medium
     - The lift is one met3 pitch (0.68 um), which keeps 0.44 um to the
       strip's rail and the pins on the top's tracks. The partitions' x
       origins are on the 0.92 um grid already.
     - detailed-route violations at the partition pins
   * - R4-5
     - The budget of ``dig_valid`` and ``dig_slot`` ran them through the
       north band, but their partition pins are on the south edge, and the
       ``dig_sample`` runs along the two-row south strip would overflow it if
       the pins were not under their partition pins.
     - medium
     - Every ``dig_sample`` pin is placed under its partition pin by query,
       and the budget now routes ``dig_valid`` and ``dig_slot`` along the
       south strip (up to 2.3 mm).
     - floorplan check, global-route overflow in the south strip, the port
       budget check
   * - R4-6
     - The read pair's select could point at the wrong SRAM if it were taken
       from the stage that issues reads.
     - medium
     - No fault: the select is the same registered source bit that chose
       among the four capture registers before the change, at the stage
       where the data are captured.
     - bench runs ``readout`` and ``workload`` against the model
   * - R4-7
     - The pair channel's fence admitted only the capture registers, which
       would push the read pair's mux onto longer routes.
     - low
     - The fence holds the capture registers, the read-port address
       registers and the read pair's mux.
     - floorplan log of each fence's members
   * - R4-8
     - The latency table still showed a register in the centre at edge 8.
     - low
     - The table now gives the stripe winner at edge 8 in the strip and the
       comparison of four winners ahead of the output registers at edge 9.
       The bench measures 10 cycles.
     - bench figure ``trigger_latency_cycles``
   * - R4-9
     - The acknowledge bound of two ``port_clk`` edges (80 ns) is overstated.
       One period (40 ns) can follow the bank's edge.
     - low
     - Corrected to 40 ns. The conclusion holds, since a copy is current one
       core cycle after the bank.
     - bench runs ``registers`` and ``rate``
   * - R4-10
     - The partition might have been sized without its scan flops, which
       would put it near 55% after scan replacement.
     - medium
     - No fault: the outline script counts every flop as its scan twin
       (260,419 um2 at depth 6). The plan now says so.
     - utilization report on the floorplan with its scan flops
   * - R4-11
     - The IR-drop estimate used half a die of 2.56 mm and an assumed 30 mW.
     - low
     - Corrected to 2.33 mm. Sign-off's static analysis with the workload's
       activity gives the figure.
     - sign-off ``ir``
