Saitama-TRIG integration notes
==============================

These notes are for the chip integration team. The block is ``trig_top``, a
5:1 strip placed between the digitizer (south) and the readout blocks
(north). Pin functions and protocols are in the interface note.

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
     - 0.0 / 10.0
     - 0.0 / 21.0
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
     - 0.0 / 24.0

The partition's sample pins are on its south edge, its hit pins on its east
edge above the SRAMs' halo (694.92 um and up from its south edge), and
clock, reset, configuration and scan pins on its north edge. ``u_stripe2``
and ``u_stripe3`` are mirrored, so every hit edge faces the centre. The
configuration pins are ``cfg_load``, ``cfg_index[2:0]`` and
``cfg_value[15:0]``, an addressed write from the top's register bank.

``make check-budgets`` times every port of every instance in the top against
this table. It has not been run on the reworked top. On the final top of the
band outline (run r10, placement parasitics, RTL before run r11) 13 of 948
ports missed at the slow corner and none at the fast corner:

.. list-table::
   :header-rows: 1

   * - group
     - budget (ns)
     - u_stripe0
     - u_stripe1
     - u_stripe2
     - u_stripe3
   * - ``dig_sample`` in
     - 8.5
     - 5.94
     - 8.03
     - 7.69
     - 5.94
   * - ``dig_valid``, ``dig_slot`` in
     - 10.0
     - 10.42
     - 8.86
     - 8.34
     - 9.87
   * - ``cfg`` in
     - 9.0
     - 5.58
     - 4.91
     - 6.22
     - 6.95
   * - ``core_rst_n`` in
     - 6.0
     - 4.09
     - 3.46
     - 3.52
     - 4.47
   * - ``hit`` out
     - 6.0
     - 3.71
     - 4.55
     - 5.03
     - 5.02
   * - ``scan_in`` in (func)
     - 6.0
     - 6.83
     - 5.56
     - 3.38
     - 2.19
   * - ``scan_out`` out (func)
     - 6.0
     - 7.15
     - 6.97
     - 2.78
     - 2.67

The misses are ``dig_slot[1]`` of ``u_stripe0``, which runs 3.1 mm from the
south centre through the band, and the func-mode scan ports of the west
pair, whose pins are on the east edge.

Views
-----

``make handoff`` collects the GDS, LEF, Liberty (slow, fast, typical, each
written in a session of its own), netlist, SPEF and SDC of each level into
``build/handoff``. It has not been run on the reworked layouts of runs r12
and r13. It was run on the layouts of runs r08 and r10, which are
not signed off. The top's Liberty is written with the SDC's driving cell on
its clock pins, so its arcs carry that cell's delay. Figures that rest on
the SRAM's typical-only Liberty are estimates.
