Saitama-TRIG interface
======================

Saitama-TRIG takes pedestal-subtracted samples of a 16x16 camera from the
digitizer, finds straight five-pixel tracks in a sliding window of hit
columns, reports each track on the trigger outputs and streams the window's
records to readout. This note states what is seen at the pins of ``trig_top``
and in its registers, fully enough to verify from. The plan
(``doc/plan.rst``) gives the structure behind it.

All times are in ``core_clk`` cycles unless stated. "Edge e" is a rising edge
of ``core_clk``. A value "captured at edge e" is the one presented at the pins
in the cycle that ends with edge e.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - core clock, 75 MHz
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``port_clk``
     - in
     -
     - register port clock, up to 25 MHz, asynchronous to ``core_clk``
   * - ``port_rst_n``
     - in
     - async
     - register port reset, active low
   * - ``dig_sample[319:0]``
     - in
     - core
     - 32 lanes of signed 10-bit samples, lane ``L`` on bits ``10*L+9:10*L``
   * - ``dig_valid``
     - in
     - core
     - the samples of this cycle are valid
   * - ``dig_slot[2:0]``
     - in
     - core
     - slot index, advances by one (modulo 8) every cycle
   * - ``ts_sync``
     - in
     - core
     - time-sync pulse
   * - ``trig_valid``
     - out
     - core
     - one-cycle pulse for each trigger
   * - ``trig_class[2:0]``
     - out
     - core
     - track class of the last trigger
   * - ``trig_position[7:0]``
     - out
     - core
     - anchor pixel of the last trigger, ``{row[3:0], column[3:0]}``
   * - ``trig_timestamp[15:0]``
     - out
     - core
     - timestamp of the period that completed the last trigger's track
   * - ``ro_valid``
     - out
     - core
     - readout word available
   * - ``ro_data[31:0]``
     - out
     - core
     - readout word
   * - ``ro_ready``
     - in
     - core
     - readout sink accepts a word
   * - ``cfg_req``
     - in
     - port
     - register request (four-phase)
   * - ``cfg_write``
     - in
     - port
     - 1 for a write, 0 for a read
   * - ``cfg_addr[7:0]``
     - in
     - port
     - register address
   * - ``cfg_wdata[15:0]``
     - in
     - port
     - write data
   * - ``cfg_ack``
     - out
     - port
     - register acknowledge (four-phase)
   * - ``cfg_rdata[15:0]``
     - out
     - port
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``
     - in
     - test
     - scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     - test
     - test mode, 0 in functional operation
   * - ``scan_in[20:0]``
     - in
     - test
     - scan chain inputs
   * - ``scan_out[20:0]``
     - out
     - test
     - scan chain outputs

``trig_class``, ``trig_position`` and ``trig_timestamp`` change only together
with ``trig_valid`` and hold their values until the next trigger. They are 0
after a core reset.

Camera and samples
------------------

The camera has 16 columns and 16 rows. Stripe ``s`` (0 to 3) covers columns
``4*s`` to ``4*s+3`` and owns lanes ``8*s`` to ``8*s+7``. In slot ``k``,
lane ``8*s + l`` carries the pixel in column ``4*s + k/2`` (integer division)
and row ``8*(k%2) + l``. Every pixel is therefore visited once every eight
cycles, in a fixed slot.

A sample period is eight consecutive cycles with ``dig_slot`` 0 to 7. The
digitizer must advance ``dig_slot`` every cycle, with or without
``dig_valid``. A cycle with ``dig_valid`` low carries no samples: the pixels
of that slot keep their state and show no hit for that visit. Behaviour with a
slot sequence other than 0, 1, ..., 7, 0, ... is not specified.

Pixel processing
----------------

Each pixel has a boxcar sum of its last ``D`` valid samples, where ``D`` is the
build parameter ``BOXCAR_DEPTH`` of ``pixel_stripe`` (6, readable in the
``BUILD`` register), a threshold ``thr`` (13 bits, unsigned) and a hit
counter ``cnt`` (8 bits). At each visit of a pixel with ``dig_valid`` high, in
every recording state, the following happens in this order:

1. The visit is counted: ``f = min(f + 1, D)``, where ``f`` is 0 after a core
   reset.
2. ``sum`` becomes the sum of the last ``f`` valid samples, this one included
   (14-bit signed, exact).
3. The pixel is hit if ``f = D`` and ``sum > thr`` (``thr`` as it was before
   this visit).
4. The rate loop updates ``thr`` and ``cnt`` as below.

Rate loop, for a visit with ``dig_valid`` high:

* While the pixel is filling (``f < D`` after step 1), ``thr = THR_INIT`` and
  ``cnt = 0``.
* Otherwise, if ``CTRL.rate_enable`` is 0, ``thr = THR_INIT`` and ``cnt = 0``.
* Otherwise, with ``c = min(cnt + hit, 255)``: in the last period of a rate
  interval, ``thr = min(thr + THR_STEP, THR_MAX)`` if ``c > RATE_HIGH``,
  ``thr = max(thr - THR_STEP, THR_MIN)`` if ``c < RATE_LOW``, ``thr`` is kept
  otherwise, and ``cnt = 0``. If both conditions hold (possible with
  ``RATE_LOW`` above ``RATE_HIGH``), the step up is taken. In any other period
  ``cnt = c``.

The sums in the ``min`` and ``max`` are taken without overflow, so ``thr``
stays within 0 to 8191 (``THR_MAX`` is checked first, then 8191, and
``THR_MIN`` first, then 0).

The rate interval counts periods whose slot-7 cycle has ``dig_valid`` high. It
is held at 0 while ``CTRL.rate_enable`` is 0. While enabled, a period is the
last of its interval if the count is ``RATE_INTERVAL - 1`` (``RATE_INTERVAL``
of 0 counts as 1), and the count returns to 0 at that period's slot-7 cycle.
If that slot-7 cycle has ``dig_valid`` low, the count is kept, so the next
period is the last again. The count is the same for every pixel of a period.

Records and the ring
--------------------

Column ``c`` of stripe ``s`` completes in slot ``2*c + 1``. Its record for a
period is 32 bits, ``{timestamp[15:0], mask[15:0]}``. Bit ``r`` of the mask is
the hit of the pixel in row ``r`` of column ``4*s + c`` in that period, with 0
for a visit with ``dig_valid`` low. ``timestamp`` is the period's timestamp
(see Timebase).

While recording, every column's record of every period is written to its
stripe's ring buffer, valid samples or not. The ring holds 128 periods of four
columns. Record addresses are not visible at the pins.

Occupancy map and window
------------------------

Recording starts at the beginning of a period (see Recording states), with the
window ``W = min(max(WINDOW, 8), 96)`` taken from the ``WINDOW`` register at
that moment. The map holds one count per pixel, 0 at the start. When column
``c`` of period ``p`` is recorded, the count of each pixel of that column is
increased by its mask bit, and from period ``s + W`` on (``s`` being the first
recorded period) decreased by its bit in the record of column ``c`` of period
``p - W``, in the same update. A pixel with both bits set keeps its count. A
pixel is occupied while its count is not zero. After each column update the
map therefore holds, for columns up to ``c``, the records of periods
``p - W + 1`` to ``p``, and for the later columns those of ``p - W`` to
``p - 1``, limited to periods since the start.

Track classes
-------------

A position is a class and an anchor pixel ``(column, row)``. It matches when
all five of its pixels are occupied: the anchor plus the offsets of its class,
given as (column, row). Positions whose pixels leave the camera do not exist.
Rows count upwards from row 0.

.. list-table::
   :header-rows: 1
   :widths: 10 22 48 20

   * - ``trig_class``
     - track
     - pixels (column, row) relative to the anchor
     - anchors
   * - 0
     - along a row
     - (0,0) (1,0) (2,0) (3,0) (4,0)
     - 12 x 16 = 192
   * - 1
     - along a column
     - (0,0) (0,1) (0,2) (0,3) (0,4)
     - 16 x 12 = 192
   * - 2
     - diagonal, rising
     - (0,0) (1,1) (2,2) (3,3) (4,4)
     - 12 x 12 = 144
   * - 3
     - diagonal, falling
     - (0,0) (1,-1) (2,-2) (3,-3) (4,-4)
     - 12 x 12 = 144
   * - 4
     - slope +1/2
     - (0,0) (1,0) (2,1) (3,1) (4,2)
     - 12 x 14 = 168
   * - 5
     - slope -1/2
     - (0,0) (1,0) (2,-1) (3,-1) (4,-2)
     - 12 x 14 = 168
   * - 6
     - slope +2
     - (0,0) (0,1) (1,2) (1,3) (2,4)
     - 14 x 12 = 168
   * - 7
     - slope -2
     - (0,0) (0,1) (-1,2) (-1,3) (-2,4)
     - 14 x 12 = 168

Classes 5, 6 and 7 are the mirror of class 4 about a row, its transpose, and
the transpose of class 5. The anchor is offset (0,0), the pixel in the lowest
column for classes 0, 2, 3, 4 and 5, and the pixel in the lowest row for
classes 1, 6 and 7. A track of slope 1/2 can also light the other
digitisation, for example (0,0) (1,1) (2,1) (3,2) (4,2). That set is not a
class and does not match.

The position index is ``16*row + column`` of the anchor, which is also the
value of ``trig_position``. Among all matching positions of one map state the
lowest class with a match wins, and within it the lowest position index.

Recording states
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - state
     - behaviour
   * - stopped
     - no records, empty map, no triggers
   * - recording
     - records written, map updated, triggers allowed
   * - finishing
     - the rest of the triggering period is written, no map, no triggers
   * - readout
     - the window is streamed on ``ro_*``, no records, no triggers

Recording starts from stopped at the beginning of a period, when
``CTRL.record_enable`` is 1. The period that starts is the first one whose
slot-0 sample is captured at or after the first edge at which a period may
start. That edge is:

* after a core reset, edge 2, counting as edge 0 the first edge at which
  ``core_rst_n`` is high (the reset synchronizer's two stages),
* after a readout, edge ``L + 2``, where ``L`` is the edge that transfers the
  readout's last word,
* after ``CTRL.record_enable`` is written from 0 to 1, some edge within the
  register transfer. The exact period is not specified.

Clearing ``CTRL.record_enable`` while recording stops recording at once and
empties the map. Clearing it in finishing or readout lets the readout end and
then stays stopped.

Trigger
-------

While recording with ``CTRL.trigger_enable`` at 1, the first map state (after
a column update) that holds a match gives a trigger. ``trig_valid`` is high for
one cycle with the winning class and position, and ``trig_timestamp`` carries
the timestamp of the period ``p`` of the column update that produced that map
state. ``TRIGGER_COUNT`` is increased. At the same time the map is emptied and
no later map state of this recording can give a trigger, so each recording
gives one trigger at most.

Latency: if the sample that completes a track (the last of its five pixels to
become occupied) is captured at edge ``e``, ``trig_valid`` is high in the
cycle that follows edge ``e + 8`` for a pixel in rows 8 to 15 and edge
``e + 9`` for rows 0 to 7, whose column completes one slot later. Counted from
the cycle in which the sample is at the pins, that is 9 or 10 cycles, against
a limit of 11.

Finishing and readout
---------------------

After a trigger in period ``p`` the remaining columns of period ``p`` are still
written, so that the ring holds every record that formed the track. Records of
later periods may or may not be written and are never read. Then the readout
streams

* header word 0: ``{8'd0, n[7:0], 5'd0, class[2:0], position[7:0]}``
* header word 1: ``{16'd0, timestamp[15:0]}``
* the records of periods ``p - n + 1`` to ``p``, all ``n`` periods of stripe 0
  (``4*n`` words, oldest period first, columns 0 to 3 within a period), then
  those of stripes 1, 2 and 3,

that is ``2 + 16*n`` words. ``n = min(W + 1, p - s + 1)``, with ``s`` the first
period of this recording, so the readout holds every period that the map could
hold at the trigger and no period from before the start. Class, position and
timestamp equal the ``trig_*`` outputs of the trigger.

``ro_valid``, ``ro_data`` and ``ro_ready`` follow the usual valid/ready rules.
A word is transferred at an edge where ``ro_valid`` and ``ro_ready`` are both
high. Once ``ro_valid`` is high it stays high, with ``ro_data`` unchanged,
until that word is transferred. ``ro_ready`` may change in any cycle and may be
high while ``ro_valid`` is low. ``ro_valid`` is low outside readout.

If ``trig_valid`` rises at edge ``T``, ``ro_valid`` rises at edge ``T + 6``.
With ``ro_ready`` high, a word is then transferred at every edge from ``T + 7``
until the last.

Timebase
--------

Each period has a 16-bit timestamp. The first period that starts after a core
reset (its slot-0 sample captured at edge 2 or later, as for recording) has
timestamp 0, and every further period has the previous one's timestamp plus 1,
modulo 65,536, except that the first period starting after a cycle with
``ts_sync`` high has timestamp 0. ``ts_sync`` is captured like a sample, so a
pulse in a slot-0 cycle zeroes the next period, not the one that it starts.
``ts_sync`` has no effect on recording, the ring or the map, and it acts in
every recording state.

Register port
-------------

The port is a four-phase handshake on ``port_clk``:

1. The host sets ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raises
   ``cfg_req``. They must stay unchanged until ``cfg_ack`` is high.
2. The port performs the access in the core and raises ``cfg_ack``. For a read,
   ``cfg_rdata`` is valid while ``cfg_ack`` is high.
3. The host lowers ``cfg_req``.
4. The port lowers ``cfg_ack``. The next request may be raised once ``cfg_ack``
   is low.

A write is applied to the core register between the rise of ``cfg_req`` and the
rise of ``cfg_ack``, exactly once, unless a reset intervenes as stated below. A
transfer takes about 8 to 12 ``port_clk`` cycles at 25 MHz, since the request
and acknowledge each cross two synchronizer stages in both directions.
``port_clk`` may stop while ``cfg_req`` and ``cfg_ack`` are both low.

.. list-table:: Registers (16-bit, unused bits read 0, writes to read-only or unmapped addresses are ignored, unmapped addresses read 0)
   :header-rows: 1
   :widths: 9 16 10 12 53

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CTRL``
     - rw
     - 0x0001
     - [0] ``record_enable``, [1] ``trigger_enable``, [2] ``rate_enable``
   * - 0x01
     - ``WINDOW``
     - rw
     - 32
     - [6:0] window in periods, taken as 8 to 96 at each start
   * - 0x02
     - ``THR_INIT``
     - rw
     - 200
     - [12:0] threshold while filling or with the rate loop off
   * - 0x03
     - ``THR_MIN``
     - rw
     - 0
     - [12:0] lower limit of the rate loop's steps
   * - 0x04
     - ``THR_MAX``
     - rw
     - 8191
     - [12:0] upper limit of the rate loop's steps
   * - 0x05
     - ``THR_STEP``
     - rw
     - 4
     - [7:0] threshold step
   * - 0x06
     - ``RATE_INTERVAL``
     - rw
     - 1024
     - [15:0] rate interval in valid periods
   * - 0x07
     - ``RATE_LOW``
     - rw
     - 1
     - [7:0] fewer hits in an interval step the threshold down
   * - 0x08
     - ``RATE_HIGH``
     - rw
     - 4
     - [7:0] more hits in an interval step the threshold up
   * - 0x10
     - ``STATUS``
     - ro
     - 0
     - [0] recording, [1] finishing, [2] readout
   * - 0x11
     - ``TRIGGER_COUNT``
     - ro
     - 0
     - [15:0] triggers since the core reset, wrapping
   * - 0x12
     - ``BUILD``
     - ro
     - 6
     - [3:0] ``BOXCAR_DEPTH``

Registers change in the core at an edge within the transfer that is not
specified. To see an exact result, change ``CTRL.rate_enable``,
``RATE_INTERVAL`` and the threshold registers while ``dig_valid`` is low, and
``WINDOW`` before the start that should use it.

``STATUS`` shows recording from the edge after the one that captures the slot-0
sample of the period that starts, finishing from the edge at which
``trig_valid`` rises, readout from the next edge, and stopped from the edge
after the one that transfers the last readout word.

Resets
------

Both resets assert asynchronously and are released inside the block by a
two-stage synchronizer on their own clock. ``scan_mode`` bypasses the
synchronizers, so that the pins control every asynchronous reset in test.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - reset
     - minimum low time
     - what it does
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - Clears every core register: registers to their reset values,
       recording state to stopped, map empty, pixels back to filling,
       timebase and ``trig_*`` to 0, ``ro_valid`` low. Samples, ``ts_sync``
       and ``ro_ready`` are ignored until the core takes samples again (edge
       2, above). The ring's contents are kept but never read before they are
       written again. The register port is not reset: a transfer in progress
       waits, and its access is performed after the core reset ends (a write
       may then be applied a second time with the same data).
   * - ``port_rst_n``
     - 4 ``port_clk`` cycles
     - Clears the port's handshake: ``cfg_ack`` and ``cfg_rdata`` to 0,
       requests ignored until two ``port_clk`` edges after the release. Core
       registers and the core's operation are not affected. A write in
       progress is either applied intact or not applied at all, because the
       address, data and direction stay in registers of the port that no
       reset clears and that are reloaded only at the next accepted request.
       The minimum length lets the core see the request fall and drop its
       acknowledge before the port accepts a new request.
   * - both
     - the longer of the two
     - As each alone. They may be asserted and released in any order.

No port accepts a transfer while the logic behind it is in reset. ``cfg_ack``
does not rise while either reset, or the synchronizer of either, is active,
because both resets clear the port's acknowledge synchronizer. A transfer whose
``cfg_ack`` rose before a core reset has completed, and its acknowledge stays
high until the host lowers ``cfg_req``. ``ro_valid`` is low while the core is
in reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - a pixel's new record and its expired record in one column update
     - both apply in the same update, the count is unchanged if both bits
       are set
   * - a ring write and an expiry read in the same cycle
     - the addresses always differ, because the window is 8 to 96 periods
       and the ring holds 128
   * - a register write while finishing or in readout
     - applied at once, ``WINDOW`` takes effect at the next start, and
       ``record_enable`` as under Recording states
   * - a register read of ``STATUS`` or ``TRIGGER_COUNT`` during a trigger
     - returns the value before or after the trigger, the order is free
   * - ``ts_sync`` during finishing or readout
     - zeroes the timebase as usual, while the header keeps the timestamp of
       the trigger
   * - a write of ``CTRL`` that meets a match
     - acts on every match whose ``trig_valid`` would rise after the edge at
       which the register changes. A clear of ``record_enable`` or
       ``trigger_enable`` gives no trigger for such a match, and
       ``trigger_enable`` set to 1 gives a trigger from the first of them, at
       its usual latency
