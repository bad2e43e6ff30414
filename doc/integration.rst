Saitama-TRIG integration notes
==============================

These notes are for the chip integration team. The block is ``trig_top``, a
5:1 strip placed between the digitizer (south) and the readout blocks
(north). Pin functions and protocols are in the interface note.

The notes describe release 1.0 (commit ``8911c8c``). Its ``make signoff``
from a clean checkout (run r21) rebuilt the layouts of runs r12 (partition)
and r17 (top) unchanged, so figures quoted from those runs, and from run r18
for the partition's shift budgets, are also the release's. The release is
not signed off: see the open items below.

Outline and edges
-----------------

The outline is 4665.32 x 932.96 um (4.353 mm2). The row of partitions and
SRAMs sets its width at 5:1, and a band of 92.48 um over the partitions
carries the nets that cross the inner partitions (``scripts/outline.py``,
attempt ``cuts``, run r11). Met5 carries the power straps across the whole
width, and the chip's grid should meet them at the west and east edges.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - clock and budget outside the block (ns, min and max)
   * - south
     - ``dig_sample[319:0]`` (stripe ``s`` under partition ``s`` in lane
       order), ``dig_valid``, ``dig_slot[2:0]``
     - ``core_clk``, input 0.0 / 5.3
   * - north
     - ``trig_valid``, ``trig_class``, ``trig_position``,
       ``trig_timestamp``, ``ro_valid``, ``ro_data``
     - ``core_clk``, output 0.0 / 6.0
   * - north
     - ``ro_ready``
     - ``core_clk``, input 0.0 / 6.0
   * - north, centre
     - ``core_clk``, ``core_rst_n``
     - reset asynchronous, bounded to 13.333 ns
   * - west
     - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``,
       ``cfg_rdata``
     - ``port_clk``, 0.0 / 20.0 both ways
   * - west
     - ``port_clk``, ``port_rst_n``
     - reset asynchronous, bounded to 13.333 ns
   * - west
     - ``ts_sync``
     - ``core_clk``, input 0.0 / 6.7
   * - east
     - ``scan_en``, ``scan_mode``, ``scan_in[20:0]``, ``scan_out[20:0]``
     - shift: 0.0 / 20.0 against both clocks at 50 ns; func: 0.0 / 1.0,
       since they carry no data there

Budgets count from the mean arrival of the block's own registers on each
clock. Every input is driven by ``sky130_fd_sc_hd__buf_2`` and every output
loaded with 15 fF in our constraints. The two clocks are asynchronous: the
block bounds every path between them, and the integration needs no
constraint between them beyond a clock group of its own.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 13.333 ns, ``port_clk`` 40 ns
   * - ``shift``
     - 1
     - 1
     - both 50 ns

Chains 0 to 15 are the partitions' (chain ``4*s + i`` is partition ``s``'s
chain ``i``), 16 to 19 the top's core-domain chains and 20 its ``port_clk``
chain. Each chain stays in one clock domain.

During shift the tester must hold ``core_rst_n`` and ``port_rst_n``
inactive, since the shift constraints time them so (a reset that moved would
clear the chains through the synchronizers' bypass). After a scan test the
partitions' configuration copies hold the values shifted into them, because
the bank sends a value only when the register port writes it, so a core
reset of at least four ``core_clk`` cycles must follow the test before
functional use.

Partition budgets
-----------------

All four partitions are one hardened block, ``pixel_stripe``, with P2 and P3
mirrored about the y axis. Its ports are timed against ``core_clk`` with
these budgets outside the partition (``constraints/pixel_stripe_budget.tcl``):

.. list-table::
   :header-rows: 1

   * - ports
     - func (ns, min and max)
     - shift (ns, min and max)
   * - ``dig_sample[79:0]``
     - 0.0 / 8.5
     - 0.0 / 21.0
   * - ``dig_valid``, ``dig_slot[2:0]``
     - 0.0 / 11.0 (10.0 in release 1.0; run r24)
     - 0.0 / 26.0
   * - ``cfg_*`` inputs (registered at the pins)
     - 0.0 / 9.0
     - 0.0 / 9.0
   * - ``core_rst_n``
     - 0.0 / 6.0
     - 0.0 / 24.0
   * - ``hit`` outputs
     - 0.0 / 6.0
     - 0.0 / 6.0
   * - ``scan_*``
     - 0.0 / 6.0
     - 0.0 / 28.0

The partition's sample pins are on its south edge, its hit pins on its east
edge above the SRAMs' halo (694.92 um and up from its south edge), and
clock, reset, configuration and scan pins on its north edge. ``u_stripe2``
and ``u_stripe3`` are mirrored, so every hit edge faces the centre. The
configuration pins are ``cfg_load``, ``cfg_index[2:0]`` and
``cfg_value[15:0]``, an addressed write from the top's register bank.

``make check-budgets`` times every port of every instance in the top against
this table, in both modes, the late side at ss and the early side at ff, on
sign-off's extraction of the final top. On the final top of run r17 it
finds 13 of 708 ports over in func at ss and none at ff; in shift, with the
budgets of run r18 (slot 26.0 and scan 28.0 ns), none at either corner
(with the first ones, 21.0 and 24.0, 32 of 704 were over at ss). The worst
slack of each group, in ns (negative is a miss):

.. list-table::
   :header-rows: 1

   * - group
     - mode, corner
     - u_stripe0
     - u_stripe1
     - u_stripe2
     - u_stripe3
   * - ``dig_sample`` in
     - func ss
     - +2.470
     - +2.468
     - +2.463
     - +2.469
   * - ``dig_sample`` in
     - func ff
     - +0.114
     - +0.115
     - +0.116
     - +0.114
   * - ``dig_sample`` in
     - shift ss
     - +0.270
     - +0.268
     - +0.263
     - +0.269
   * - ``dig_sample`` in
     - shift ff
     - +0.114
     - +0.115
     - +0.116
     - +0.114
   * - ``dig_valid``, ``dig_slot`` in
     - func ss
     - +1.523
     - +2.293
     - +0.227
     - -0.172
   * - ``dig_valid``, ``dig_slot`` in
     - func ff
     - +0.487
     - +0.303
     - +0.606
     - +0.829
   * - ``dig_valid``, ``dig_slot`` in
     - shift ss
     - +2.823
     - +3.593
     - +1.527
     - +1.128
   * - ``dig_valid``, ``dig_slot`` in
     - shift ff
     - +0.487
     - +0.303
     - +0.606
     - +0.829
   * - ``cfg`` in
     - func ss
     - +6.193
     - +6.357
     - +2.196
     - +1.220
   * - ``cfg`` in
     - func ff
     - +0.389
     - +0.332
     - +1.220
     - +1.480
   * - ``cfg`` in
     - shift ss
     - +6.193
     - +6.357
     - +2.196
     - +1.220
   * - ``cfg`` in
     - shift ff
     - +0.389
     - +0.332
     - +1.220
     - +1.480
   * - ``core_rst_n`` in
     - func ss
     - +0.651
     - +1.694
     - +1.760
     - +1.189
   * - ``core_rst_n`` in
     - func ff
     - +1.617
     - +1.313
     - +1.324
     - +1.513
   * - ``hit`` out
     - func ss
     - +2.655
     - +3.157
     - +1.409
     - +3.259
   * - ``hit`` out
     - func ff
     - +0.404
     - +0.168
     - +0.268
     - +0.351
   * - ``hit`` out
     - shift ss
     - +2.655
     - +3.157
     - +1.409
     - +3.259
   * - ``hit`` out
     - shift ff
     - +0.404
     - +0.168
     - +0.268
     - +0.351
   * - ``scan_in`` in
     - func ss
     - -0.857
     - +0.438
     - +3.230
     - +3.706
   * - ``scan_in`` in
     - func ff
     - +1.576
     - +1.258
     - +0.428
     - +0.236
   * - ``scan_in`` in
     - shift ss
     - +2.143
     - +3.438
     - +6.230
     - +6.706
   * - ``scan_in`` in
     - shift ff
     - +1.576
     - +1.258
     - +0.428
     - +0.236
   * - ``scan_out`` out
     - func ss
     - -0.924
     - -1.306
     - +2.443
     - +3.706
   * - ``scan_out`` out
     - func ff
     - +1.471
     - +1.377
     - +0.663
     - +0.275
   * - ``scan_out`` out
     - shift ss
     - +2.076
     - +1.694
     - +5.443
     - +6.706
   * - ``scan_out`` out
     - shift ff
     - +1.471
     - +1.377
     - +0.663
     - +0.275

The func misses are ``dig_valid`` of ``u_stripe3``, which runs about 3 mm
from the south centre (4.9 ns of buffered wire at ss), and the func-mode
scan ports of the west pair, whose pins are on the east edge; they are open
in ``signoff/pending``. The partition's own sign-off in shift has 18.449 ns
of setup slack at ss under the budgets of run r18.

Clocks, supplies and open items
-------------------------------

Clock insertion from the pin to the registers, by sign-off on the final top
of run r17 (mean over the top's own registers): ``core_clk`` 7.363 ns at
ss, 4.085 ns at tt and 2.676 ns at ff; ``port_clk`` 1.308, 0.705 and 0.463
ns. The ``core_clk`` tree spreads from 6.01 to 8.76 ns at ss, and the
partitions' clock pins are reached at about 2.9 ns, so a chip clock that
the integration balances against this block should use the mean above and
leave the block's own skew to the open ``trig_top:clocks`` row.

Resets are asynchronous in assertion and synchronized in release inside
the block: at least four ``core_clk`` cycles on ``core_rst_n`` and four
``port_clk`` cycles on ``port_rst_n``, both held inactive during shift.

Supplies: ``VDD`` and ``VSS`` are the met5 straps across the whole width
(1.6 um wide at a 27.2 um pitch, with pairs laid over the SRAMs' ring
segments and the south strip). The static IR-drop run fed each net at both
ends of every met5 strap (72 points a net, ``scripts/power_sources.tcl``,
written into ``signoff/trig_top_sources.toml``) and read 0.997% (17.9 mV)
at the worst instance; a chip grid that feeds the straps elsewhere must
check its own drop.

What the integration must know of the open items (all in
``signoff/pending``): the design is not signed off; the top misses setup
at ss by 0.901 ns on the ``dig_valid`` and ``dig_slot`` routes to the east
pair, which tightens the ``dig_valid`` and ``dig_slot`` input budgets at
the chip by that much until fixed; the layout has 294 router violations,
219 DRC markers and 4 LVS shorts at the SRAMs' pin edges and 6 antenna
nets, so the GDS is not manufacturable as it stands; slew, capacitance and
clock skew miss at both levels.

Views
-----

``make handoff`` collects, from the routed databases and after ``make
signoff``, the GDS, LEF, Liberty (slow, fast, typical, each written in a
session of its own), netlist and flow SPEF of each level, sign-off's SPEF of
each level at ss, tt and ff, and the constraints folder (the mode files
``*_func.sdc`` and ``*_shift.sdc`` source their shared parts through
``CONSTRAINTS_DIR``) into ``build/handoff``. The views are built, not
committed. The partition's LEF carries an antenna gate area of 0.06 um2 on
each input and, on 67 of its 68 outputs, the diffusion area of the driver
inside (``flow/common/antenna_diff.py``); the top's LEF gets the same
treatment. ``make handoff`` ran after the release run (run r21) in the same
clean clone and wrote all 23 files: the top's LEF is 4665.32 x 932.96 um
with 480 pins, an antenna gate area on each of its 379 inputs and a
diffusion area on 79 of its 99 outputs, and met5 supply pins; the
partition's LEF and Liberty views equal those of run r12. The top's Liberty is written with the SDC's driving cell on its clock
pins, so its arcs carry that cell's delay. Figures that rest on the SRAM's
typical-only Liberty are estimates: every path to or from an SRAM pin, the
SRAMs' 109.2 mW of the top's 136.1 mW, and the IR drop that follows from
it.
