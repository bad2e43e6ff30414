Saitama-TRIG plan
=================

Saitama-TRIG is the track trigger of an air-fluorescence camera of 16x16
pixels, in sky130hd at 75 MHz. Four hardened copies of one pixel partition turn
10-bit samples into hit bits. The top records each hit column in one of four
SRAM ring buffers, keeps a per-pixel occupancy map over a sliding window of 8 to
96 sample periods, matches the map against eight straight five-pixel track
classes, and streams the window to readout after a trigger. The block is a long
strip between the digitizer (south) and the readout blocks (north).

What is seen at the pins is specified in ``doc/interface.rst``. This note gives
the structure, the clocking, the floorplan and the sizes and margins behind it.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - name
   * - top level
     - ``trig_top``
   * - pixel partition
     - ``pixel_stripe``, instances ``u_stripe0`` to ``u_stripe3``
   * - core clock, 75 MHz, 13.333 ns
     - ``core_clk``
   * - register port clock, 25 MHz, asynchronous
     - ``port_clk``
   * - resets, active low, asynchronous assert
     - ``core_rst_n``, ``port_rst_n``
   * - modes
     - ``func``, ``shift`` (both clocks at 50 ns)
   * - test controls
     - ``scan_en``, ``scan_mode``, ``scan_in[20:0]``, ``scan_out[20:0]``

In ``func`` we hold ``scan_mode`` and ``scan_en`` at 0 by case analysis, in
``shift`` at 1. Each scan chain stays in one clock domain, so no lockup latches
are needed. Clock gates are ``sky130_fd_sc_hd__sdlclkp_1`` behind the
``clock_gate`` wrapper, with the test enable on ``scan_en``. The reset
synchronizers are bypassed by ``scan_mode``, so the reset pins control every
asynchronous reset in test.

Pixel partition
---------------

One partition serves 64 pixels as 8 identical lanes, each shared by the 8
pixels of its slots. All per-pixel state is indexed by ``dig_slot``, so a slot
with ``dig_valid`` low changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - function
   * - ``sample_input``
     - registers the 80 sample bits, valid and slot at the south edge
   * - ``slot_pointer``
     - per-slot history pointer and fill count, shared by the eight lanes
   * - ``lane_history``
     - ``BOXCAR_DEPTH * 8`` words of 10 bits per lane, one word written per
       valid cycle through its row clock gate, the replaced word read in the
       same cycle
   * - ``lane_boxcar``
     - the eight running sums of a lane, corrected by the new and the replaced
       sample
   * - ``rate_loop``
     - thresholds, hit counters and the rate interval count
   * - ``hit_vector``
     - the registered 64-bit output, each bit refreshed in its slot

The row clock gates keep clock power to one row per lane per cycle, where a
shifting delay line would clock every bit. The register file holds random words
after power-up or scan, so a fill count makes the replaced word and the old sum
read as zero for each pixel's first ``BOXCAR_DEPTH`` valid visits. No hit is
raised until the fill is complete, and the sum is exact from then on without a
reset of the register file, the sums or the thresholds.

``BOXCAR_DEPTH`` is the sizing parameter (range 6 to 10). It is set to the value
whose synthesized partition comes nearest the planned 15,000 cells, which is 6
(17,253 cells, against 19,541 at 8).

Top
---

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - function
   * - ``stripe_buffer`` (four)
     - column mask register, ring write, expiry read and its capture register,
       the stripe's 64 map counters and occupancy bits
   * - ``ring_sram``
     - wrapper of ``sky130_sram_2kbyte_1rw1r_32x512_8``, port 0 writes, port 1
       reads
   * - ``track_matcher`` (four)
     - the positions anchored in one stripe, one AND5 register each, reduced in
       place to the lowest position of each class
   * - ``match_select``
     - lowest position across stripes, then the lowest class
   * - ``trigger_control``
     - recording states, start rules, window, expiry arming, finishing and the
       readout sequence
   * - ``readout_stream``
     - valid/ready output registers with a buffer that covers the SRAM read
       latency
   * - ``timebase``
     - the 16-bit period timestamp
   * - ``reg_port``, ``reg_bank``
     - four-phase register port in the ``port_clk`` domain and the registers
       in the core domain

Records are written at address ``{ring_period[6:0], column[1:0]}``, where
``ring_period`` is a free-running 7-bit period counter that ``ts_sync`` never
touches. The timestamp is record data only, so a time-sync pulse cannot move
expiry off the records in the map.

The expiry read of a column is issued two cycles ahead of its write. Its data
arrive after the SRAM's falling edge, are captured at the next rising edge in
rows beside the SRAM, and are subtracted on the same edge as the new column is
added. The map therefore never holds a column for longer than the window.

A position belongs to the stripe of its anchor pixel. Each stripe reduces its
own positions to 8 classes of a valid bit and an 8-bit position, so only 72
bits a stripe travel to the centre. A valid bit travels with every matcher
stage and is cleared while recording is paused and at a trigger.

The register port follows the state-machine practice document, "Padrões de
projeto de máquina estado Vhdl para implementação confiável de lógica de
controle": the request and acknowledge cross through two-flop synchronizers
(section "Sincronização e Metastabilidade de Entrada"), address and data are
held in port registers without reset and sampled only after the synchronized
request, and every sequencer falls back to idle from an unused state (section
"Estado padrão e 'Estado seguro' Recuperação").

Latency budget
--------------

Edge 0 launches the sample at the digitizer, edge 1 captures it.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - register
   * - 1
     - partition input register, and the top's copies of valid, slot and
       ``ts_sync``
   * - 2
     - running sum
   * - 3
     - hit register (partition output)
   * - 4
     - column mask in ``stripe_buffer``, the one station on the hit bus. The
       expiry read of the column is captured here.
   * - 5
     - ring write, map counter and occupancy bit
   * - 6
     - AND5 per position, in the strip
   * - 7
     - lowest position per stripe and class, in the strip
   * - 8
     - lowest position across stripes and class priority, in the centre
   * - 9
     - ``trig_*`` output registers

A pixel in rows 0 to 7 completes its column one slot later, so the worst case
is 10 cycles from the sample at the pins to ``trig_valid`` at the pins, against
the limit of 11.

Ports and edges
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - edge
     - ports
     - budget
   * - south
     - ``dig_sample[319:0]`` (stripe ``s`` under partition ``s``),
       ``dig_valid``, ``dig_slot[2:0]``
     - input 5.3 ns, ``core_clk``
   * - north
     - ``trig_*``, ``ro_valid``, ``ro_data[31:0]``
     - output 6.0 ns, ``core_clk``
   * - north
     - ``ro_ready``
     - input 6.0 ns, ``core_clk``
   * - north, centre
     - ``core_clk``, ``core_rst_n``
     -
   * - west
     - ``port_clk``, ``port_rst_n``, ``cfg_*``
     - 20 ns, ``port_clk``
   * - west
     - ``ts_sync``
     - input 6.7 ns, ``core_clk``
   * - east
     - ``scan_en``, ``scan_mode``, ``scan_in[*]``, ``scan_out[*]``
     - 20 ns in ``shift``

Floorplan
---------

The outline is 5:1 with the digitizer on the south edge and readout on the
north edge. West to east the row is

``bay | P0 | ch | P1 | gap | S0 | pair | S1 | centre | S2 | pair | S3 | gap | P2 | ch | P3 | bay``

where ``Pn`` is ``u_stripe<n>`` and ``Sn`` is stripe ``n``'s SRAM.

* Partitions stand on a south strip of two rows that holds the buffers of their
  own sample pins. ``P2`` and ``P3`` are mirrored about the y axis, so every
  partition's hit pins face the centre. The channels between ``P0`` and ``P1``
  (and ``P2`` and ``P3``) are plain channels of at most 30 um.
* A placed top region runs along the north side of the partitions. It carries
  the outer partition's hit bus over the inner one, with clock, reset, scan
  and configuration nets.
* The SRAMs stand as columns rotated by 90 degrees (416.54 um wide, 683.1 um
  tall). One long side carries port 0's inputs, the other ``dout1`` and
  ``clk1``. Each pair turns its read sides towards a shared channel with rows,
  where the 64 capture registers sit within about 100 um of their pins (the
  ``dout1`` pins allow 27.6 fF). ``S0`` and ``S3`` face their write sides to a
  gap with rows, ``S1`` and ``S2`` face theirs to the centre.
* A strip of top logic runs above the SRAMs, with each stripe's
  ``stripe_buffer`` and matcher above its SRAM, in camera-column order.
* The centre column holds ``match_select``, ``trigger_control``,
  ``readout_stream``, ``timebase`` and the output registers under the north
  pins. End bays hold the west edge's register port and the east edge's scan
  pins.

The outline is sized by two rules, and the larger binds. The area rule gives
die area = partitions at 48% + SRAMs and halos + top cells at 44%. The row rule
gives width = bays + 4 partition widths + channels + gaps + 4 x 416.54 um +
pairs + centre, with partition height = die height - north region - south
strip, and width = 5 x height. With a partition of 550,000 um2 and 170,000 um2
of top cells the area rule asks for 3.81 mm2, while the row needs about
4,540 x 908 um. The floorplan script computes both from the synthesized areas
and reports the top's start density. Where the row binds, the row is reworked
(narrower corridors, partition pairs abutted, pins moved from the bays into the
north region) before a shortfall is accepted.

Clock, power and scan
---------------------

* ``core_clk`` enters at the north centre. The tree taps each partition's clock
  pin earlier by the partition's own insertion delay, so that partition and top
  registers see one arrival. SRAM clock pins are balanced with the capture
  registers beside them. Flat timing checks the result.
* The top's grid has met5 horizontal straps (power only) and met4 vertical
  straps over its own rows. Partitions have met1 rails and met4 straps, which
  the top joins from met5. The static IR drop of 3% is shared as 1.5% at the
  top and 1.5% in each partition, with 3 mW for each SRAM.
* Each partition has four core-domain chains, brought to ``scan_in[15:0]`` and
  ``scan_out[15:0]`` (chain ``4*s + i`` is partition ``s``'s chain ``i``).
  The top has four core-domain chains (index 16 to 19) and one ``port_clk``
  chain (index 20). No chain ends on a synchronizer's first stage.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - derivation
   * - ring depth
     - A readout needs ``W + 1`` periods, at most 97, and the ring holds 512 /
       4 = 128, so the oldest period read is never overwritten while the
       triggering period is finished.
   * - map counter, 7 bits
     - A pixel holds at most one record a period over at most 97 periods.
   * - boxcar sum, 14 bits signed
     - ``BOXCAR_DEPTH`` of at most 10 samples of -512 to 511 lies within
       -5,120 to 5,110.
   * - threshold, 13 bits unsigned
     - covers every positive sum, so a pixel can always be silenced.
   * - hit counter, 8 bits saturating
     - a pixel is visited once per period, and the rate limits are 8-bit
       registers.
   * - SRAM read, half a cycle
     - 6.67 ns from the falling edge, less the clock-to-output of 0.38 to
       0.53 ns (typical view, derated by 10%), leaves about 5.5 ns for the
       wire to the capture register and its setup. The typical-only view makes
       this slack an estimate.
   * - input budget
     - 13.333 - 5.3 - 0.4 (uncertainty) leaves 7.6 ns from the pin to the
       first register, less the derates.
   * - IR drop
     - 1.5% at each level, so that the sum stays within the 3% of the
       requirement.
