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
are needed. Clock gates are ``sky130_fd_sc_hd__sdlclkp_4`` behind the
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
   * - ``config_input``
     - the partition's copies of the rate loop's configuration, written by
       index from the north edge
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

The configuration crosses up to 2.5 mm of the die from the register bank
through the busiest cuts of the band, so it travels as an addressed write on
20 nets rather than as the 80 bits of the registers. On the edge where a port
write updates one of the rate loop's registers, the bank loads ``cfg_index``
and the field's value at bit 0 of ``cfg_value``, and raises ``cfg_load`` for
one cycle. The partition updates the indexed copy on ``cfg_load``, so the rate
loop sees a change one cycle after the bank. The interface lets a register
change reach the core at any edge within the transfer, and the acknowledge
needs at least one ``port_clk`` period (40 ns) after the bank's edge, so the copy is always current
before the host can see the acknowledge. The bank keeps its own registers for
read-back.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 16

   * - index
     - register
     - width
     - reset value
   * - 0
     - ``CTRL.rate_enable``
     - 1
     - 0
   * - 1
     - ``THR_INIT``
     - 13
     - 200
   * - 2
     - ``THR_MIN``
     - 13
     - 0
   * - 3
     - ``THR_MAX``
     - 13
     - 8191
   * - 4
     - ``THR_STEP``
     - 8
     - 4
   * - 5
     - ``RATE_INTERVAL``
     - 16
     - 1024
   * - 6
     - ``RATE_LOW``
     - 8
     - 1
   * - 7
     - ``RATE_HIGH``
     - 8
     - 4

A copy changes only on a write, so every copy has an asynchronous reset to
exactly the bank's reset value, and bank and partitions are cleared by the
same core reset. ``cfg_load`` resets to 0. ``cfg_index`` and ``cfg_value``
have no reset, because the partition reads them only with ``cfg_load``.

Each partition port has one budget, the time outside the partition against
``core_clk`` at the mean arrival of the partition's registers, which the top's
tree matches (see below). Every input group is registered at the partition's
pins, so the partition needs under 1 ns of the rest. The configuration is the
exception, because its index decode and load select come before the copies.
They take 2.0 ns at the slow corner on the synthesized partition, which leaves
1.6 ns of slack against the 9.0 ns budget.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - ports
     - budget
     - derivation at the slow corner
   * - ``dig_sample[79:0]``
     - 8.5 ns
     - top input delay 5.3, buffers in the south strip and up to 800 um along
       it 3.2
   * - ``dig_valid``, ``dig_slot[2:0]``
     - 11.0 ns (func), 26.0 ns (shift)
     - one pin set at the south centre feeds all four partitions' south
       pins along the south strip, up to 2.3 mm, 4.7; 10.0 until run r24,
       which moved 1.0 ns from the partition's side to the top; in shift the
       top pin's 20.0 and the route, up to 4.9 ns on the final top of run r17
   * - ``cfg_load``, ``cfg_index[2:0]``, ``cfg_value[15:0]``
     - 9.0 ns
     - register at the centre 0.6, up to 2.5 mm 3.0, fan-out to four
       partitions 0.6, margin
   * - ``core_rst_n``
     - 6.0 ns
     - synchronizer at the north centre 0.6, up to 2.5 mm 3.0, tree 1.4
   * - ``hit[63:0]``
     - 6.0 ns outside
     - up to 2.1 mm to the column mask register 2.5, its select and setup
       1.0, the rest kept for the top
   * - ``scan_*``
     - 6.0 ns (func), 28.0 ns (shift)
     - in func a fixed 6.0 ns, tighter than the shift budget's share of the
       core period (28.0 ns of the 50 ns shift cycle is about 7.5 ns of
       13.333); in shift the top pin's 20.0 and the route from
       the east edge, up to 6.3 ns on the final top of run r17 (the first
       budget, 24.0, allowed 1 ns of it)

The budgets are in ``constraints/pixel_stripe_budget.tcl``, and the top is
checked against the same table for each of the four instances. The top's
own scan ports have a func budget of 1.0 ns, which leaves the partitions'
scan wires most of a cycle, so the top's flow times those wires against the
partition's func scan budget, with the setup uncertainty as margin
(``constraints/trig_top_flow.sdc``); sign-off keeps the top's own budgets.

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
       place to the lowest position of each class, then to the stripe's lowest
       class and its position
   * - ``match_select``
     - lowest class over the four stripe matches, then the lowest position,
       without a register
   * - ``trigger_control``
     - recording states, start rules, window, expiry arming, finishing and the
       readout sequence
   * - ``read_pair`` (two)
     - read data multiplexer of one SRAM pair, ``u_pair0`` for ``S0`` and
       ``S1``, ``u_pair1`` for ``S2`` and ``S3``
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

A position belongs to the stripe of its anchor pixel. A match is chosen by the
lowest class first and then by the lowest position, row before column. Each
stripe therefore reduces its own positions to the lowest position of each
class and then to its lowest class, and registers a valid bit, the 3-bit class
and the 8-bit position. Only these 12 bits a stripe travel to the centre,
where ``match_select`` compares class and row. Every stripe holds lower columns
than the stripes to its right, so a tie goes to the left stripe, and the result
equals a comparison of every class across all stripes. A valid bit travels
with every matcher stage and is cleared while recording is paused and at a
trigger.

The two SRAMs of a pair face their read sides to a shared channel, and a
``read_pair`` in that channel picks one of their two capture registers. Only
32 read data nets a pair then reach ``readout_stream`` in the centre, instead
of 64. The select is bit 0 of the readout's registered source, and the readout
picks the pair with bit 1. Neither adds a register.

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
     - the stripe's lowest class and its position, in the strip
   * - 9
     - ``trig_*`` output registers, after the comparison of the four stripe
       winners in the centre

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

``P0 | ch | P1 | gap | S0 | pair | S1 | centre | S2 | pair | S3 | gap | P2 | ch | P3``

where ``Pn`` is ``u_stripe<n>`` and ``Sn`` is stripe ``n``'s SRAM. The row
stands on a south strip of two rows, and a band of top logic runs along the
north side. Over the partitions the band is only as tall as its busiest cut
needs. Over the SRAMs it is taller, because the partitions stand at nearly
the full die height and the SRAMs do not.

* The south strip holds the buffers of the sample ports under their
  partition pins. Partitions stand 0.48 um above it, so that the strip's
  upper rail keeps its spacing to their met1 obstruction.
* A partition's hit pins are on its edge towards the centre, in the part
  that stands above the SRAMs' halo. The inner partition's hits enter the
  strip over the SRAMs directly, and the outer partition's hits come up the
  30 um channel between the pair and cross the inner partition in the band.
  ``P2`` and ``P3`` are mirrored about the y axis, so every partition's hit
  pins face the centre. Clock, reset, configuration and scan pins are on the
  north edge.
* The SRAMs stand as columns rotated by 90 degrees (416.54 um wide, 683.1 um
  tall). One long side carries port 0's inputs, the other ``dout1`` and
  ``clk1``. Each pair turns its read sides towards a shared 75 um channel,
  whose rows hold the 64 registers that capture the pair's ``dout1`` beside
  their pins, the read port's address and select registers at the
  channel's foot (some of those pins are on the SRAM's south edge) and the
  pair's read-data mux. These are placed by query right after global
  placement, which runs with the channel's rows taken out so that no other
  cell lands there. The buffers that global placement's timing repair put
  on their nets are taken out then, and the resizer buffers those nets again
  from the cells' new places. ``S0`` and ``S3`` face their write sides to a 30 um gap,
  ``S1`` and ``S2`` theirs to the centre. The gaps and the centre carry
  wires only below the strip.
* The global-routing cells (6.9 um) start at the partitions' south edge, so
  that the sample pins on it face a cell of the strip. Each SRAM is lifted
  from the south strip until its top edge lies 0.8 to 1.5 um above a cell
  edge of that grid, which leaves the cell at its top edge enough vertical
  tracks for the nets to its upper pins.
* The strip above the SRAMs holds each stripe's ``stripe_buffer`` in its
  lower half and its matcher, fenced, in its upper half, in camera-column
  order. The band over the partitions carries the outer partition's hits,
  the configuration write, the register port and the scan nets.
* The centre column holds the cross-stripe selection, ``trigger_control``,
  ``readout_stream``, ``timebase`` and the output registers under the north
  pins. The register port's pins are on the west edge and the scan pins on
  the east edge, beside the band.

Partitions and SRAMs block met1 to met4 over their whole area, and met5
carries no signals, so every top net runs in the band, the strip, the
columns and the south strip. A horizontal cut is crossed on met3 (0.68 um
pitch) and on part of met1 between the cells' own wiring. We count 80% of
met3 and a third of met1 as usable, about 1.9 tracks per micron.

The first full pass (runs r05 to r10) sized the band for its widest cut, up
to 634 nets, most of them buses that the function did not need at full
width across the die. At closure these were narrowed (run r11):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - bus
     - before
     - after
     - where it crosses
   * - per-class matcher results into the selection
     - 288
     - 48
     - every cut towards the centre
   * - partition configuration
     - 80
     - 20
     - every cut over the partitions and the strip
   * - read data into the readout
     - 128
     - 64
     - the cuts beside the centre

The mouth at the inner partition's centre-side edge then carries the outer
partition's 64 hits, the 20 configuration nets, the 44 register-port nets,
about 16 scan nets and a few clock, reset and enable nets, about 150 in all.
At 1.9 tracks per micron that needs 79 um, and the band over the partitions
is made 92 um (a whole number of rows), with room for its own buffers.

The partition's area counts every flop as the scan flop that replaces it
after synthesis (6,473 flops, 260,419 um2 of cells at depth 6). The outline
script then computes the die from the row: 5 x height = the
four partition widths + 2,020 um of SRAMs, halos, channels, gaps, pairs and
centre, with partition height = die height - band - south strip, and the
partition at 48% of its area. With the depth-6 partition this gives a die
of 4651.52 x 930.24 um (4.33 mm2) and partitions of 655.04 x 829.12 um. The
strip over the SRAMs is then 234 um tall, over twice what its widest cut
needs. The top's own cells start at about 22% of the area left free by
partitions, SRAMs and halos, against the 44% of the requirements, because
the row sets the width.

The outline that 48% and 44% give is 3.79 mm2 (the locked goal on the die
area). The row cannot reach it at any band height: its SRAMs, halos and
columns take about 1,966 um, and with no band at all it gives about
3.95 mm2. The miss is listed with this cause.

Clock, power and scan
---------------------

* ``core_clk`` enters at the north centre and ``port_clk`` at the west edge,
  each into a ``clkbuf_16`` at its pin, since the constraints drive clock
  ports from a ``buf_2``. The tree taps each partition's clock pin earlier by
  the partition's own insertion delay, so that partition and top registers
  see one arrival. SRAM clock pins are balanced with the capture
  registers beside them. Flat timing checks the result.
* The partition's tree is built on ``core_clk`` and its 16 slot clocks. Each
  of the 392 row gates drives one ``clkbuf_16`` among its flops, outside the
  tree. After the tree the slot gates, the free registers' root and the row
  gates left short of the leaves are tapped again, so that free, slot-gated
  and row-gated registers meet at one arrival. The rate loop's eight slot
  gates are clocked about 0.18 ns later at ss, through one buffer, for the
  threshold updates from the slot pointer.
* At the top, after the tree is built, register clock pins far from their
  leaf's driver move to a nearer net of their own arrival, and each clock
  gate's input moves to the tree net whose arrival, with the gate's own
  subtree, meets the free registers' mean (within 400 um, or 1000 um for a
  branch more than 0.2 ns late). Branches and leaves of the free registers
  still early get delay buffers. Then each partition's clock pin moves to the
  net that brings its arrival plus its model's insertion nearest the mean of
  all the top's registers, each SRAM's ``clk0`` to the net nearest that mean
  and its ``clk1`` to the net nearest the mean of its capture registers, and
  pins still early get buffers (``flow/trig_top/cts_post.tcl``). The gate and
  block passes run again on the global route's parasitics, which see the
  gated branches as sign-off's extraction does
  (``flow/trig_top/global_route_post.tcl``), but add no buffers there; both
  take only nets of the built tree within reach, so a branch with no net of
  the right arrival nearby stays off.
* Both levels end with ECO rounds on the routed database before the report
  and GDS (``flow/common/eco.tcl``): the partition two rounds of sizing-only
  setup repair, slew, capacitance and hold repair; the top two rounds that
  give each driver of a pin over its slew or capacitance limit the strongest
  master of its family, or a buffer where it has none, and repair hold, since
  the block and global-route taps move clock arrivals after the flow's own
  hold repair. Each of the top's rounds first balances ``core_clk`` on its
  own extraction: each tree buffer and clock gate may take the next smaller
  or larger master of its family where that lowers the skew over the
  registers and SRAM clock pins at both corners within the slew limits
  (register clock pins 0.175 ns and SRAM clock pins 0.22 ns at ss; the
  inputs of tree buffers and clock gates and the antenna diodes on tree nets
  up to the tree's worst pin before the swaps, which the trunks set), and
  cells with a partition pin below or beside them keep theirs
  (``flow/trig_top/clock_eco.tcl``). Once after the tree is built, every
  tree net of either clock with a pin above 0.22 ns at ss gets the next
  larger master of its driver while that lowers the net's worst pin; the
  same step runs before each round's balance, where a driver keeps its
  larger master only if its net then meets 0.22 ns, so that it does not
  move the arrivals that the previous round balanced for a pin that still
  misses the limit. The tree builder's trunk and cluster nets, which a
  ``clkbuf_16`` drives across up to 2.2 mm, have no larger master and stay
  above the 0.24 ns clock-path limit. Each round extracts the wires in a
  session of its own and routes again only the nets it changed.
* The top's grid has met5 horizontal straps (power only) and met4 vertical
  straps over its own rows. Partitions have met1 rails and met4 straps, which
  the top joins from met5. The static IR drop of 3% is shared as 1.5% at the
  top and 1.5% in each partition, with 3 mW for each SRAM.
* The long edges face the neighbouring blocks, so the chip's grid meets the
  block's met5 straps at the west and east edges. The IR-drop run feeds each
  strap at both ends. A 1.6 um strap (0.0285 ohm a square) over half the die
  (2.33 mm) has about 41 ohm. With its load spread evenly and fed at both
  ends, a strap drops a quarter of that times its current at mid-die, about
  5 mV at 30 mW for the block. Sign-off's static analysis, with the sustained
  workload's activity, gives the figure that counts.
* Each partition has four core-domain chains, brought to ``scan_in[15:0]`` and
  ``scan_out[15:0]`` (chain ``4*s + i`` is partition ``s``'s chain ``i``).
  The top has four core-domain chains (index 16 to 19) and one ``port_clk``
  chain (index 20). No chain ends on a synchronizer's first stage.

The final layout of each level is held to the clock limits below at both
corners and in both modes, on sign-off's extraction of that corner. Insertion
delay is taken midway between the early and the late arrival at each sink.

.. list-table::
   :header-rows: 1
   :widths: 34 9 9 48

   * - limit
     - slow
     - fast
     - reason
   * - skew, the spread of insertion delay over the registers and SRAM clock
       pins of one clock at one level
     - 0.40 ns
     - 0.20 ns
     - The setup uncertainty of 0.4 ns includes skew. At the fast corner
       the partition's insertion delay is about 0.4 of the slow one, so a
       tree that meets the slow limit comes to about 0.16 ns there.
   * - partition arrival mismatch, the mean arrival at the partition's
       registers against the mean arrival at the top's registers, both from
       flat timing of the linked design. The partition's standalone
       insertion is not used, because its own sign-off drives its clock port
       from a buf_2: the pin's arrival plus that insertion put the partitions
       0.36 to 0.93 ns late at ss on run r33, where flat timing of the same
       tree (run r35's layouts) has them -0.13 to +0.28 ns off
     - 0.25 ns
     - 0.125 ns
     - Both levels count their port budgets from the mean register arrival,
       so a mismatch moves every partition port against its budget by the
       same amount. It is scaled to the fast corner like the skew.
   * - SRAM ``clk1`` against each register that captures its ``dout1``
     - as skew
     - as skew
     - The read data are launched at the falling edge and captured half a
       cycle later, and this path loses whatever the clock pins differ.
   * - slew at every pin of the clock network (ports, tree buffers, clock
       gates, partition and SRAM clock pins, register clock pins)
     - top 0.24 ns, partition 1.5 ns
     - top 0.24 ns, partition 1.5 ns
     - The top's constraints set ``max_transition -clock_path`` to 0.24 ns
       on every clock: sign-off holds register clock pins to 150 ps at the
       typical corner, and the kit's cells are about 1.6 times slower at ss.
       The partition's constraints set no clock-path limit, so its clock
       pins are held to the design's ``max_transition`` of 1.5 ns.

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
       0.53 ns (typical view) scaled by 2.2 to the slow corner, as the kit's
       buf_2 and dfxtp_1 scale (1.9 and 2.1), leaves about 5.1 ns for the
       wire to the capture register and its setup. The fast corner takes 0.6
       of the typical delay. The typical-only view makes this slack an
       estimate.
   * - input budget
     - 13.333 - 5.3 - 0.4 (uncertainty) leaves 7.6 ns from the pin to the
       first register, less the derates.
   * - IR drop
     - 1.5% at each level, so that the sum stays within the 3% of the
       requirement.
