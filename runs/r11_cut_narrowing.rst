Narrowed buses and the outline from the cut counts
==================================================

The first full pass sized the die for a 330 um band above the SRAMs (run r06),
and the top started at 10.8% of its free area on 5.23 mm2. We tabled the nets
across each cut of the placed r10 top by bus, traced back through buffers to
the net that the logic drives, and changed the RTL where a bus was wider than
the function needs. The changes were made after the RTL freeze because of
these counts and of the 10.8%.

* Each stripe's matcher now registers its own winner at edge 8 (lowest class,
  then that class's lowest position), where ``match_select`` registered the
  lowest position of each class across the four stripes. The selection over
  four winners is combinational and gives the same result, since a stripe
  holds lower columns than every stripe to its right. 48 nets reach the centre
  in place of 288.
* The partition configuration is an addressed write (``cfg_load``,
  ``cfg_index[2:0]``, ``cfg_value[15:0]``), 20 nets in place of 80, with reset
  copies in each partition.
* A ``read_pair`` mux beside each SRAM pair halves the read data into the
  readout (64 nets in place of 128).
* The occupancy bits that cross between stripes stay. Each matcher reads only
  the columns its tracks reach: all 64 bits of the stripe to its right and 26
  of the stripe to its left (class 7 only).

Latency stays at 10 cycles and throughput at 8. The bench, coverage (99.6% of
lines, 98.7% of branches), mutants and the four-state run pass on the new RTL.
The top's own cells fell from 15,556 to 15,094 and the partition's rose from
17,333 to 17,430, since the configuration copies now have resets and a load
select.

The outline script's ``cuts`` attempt then sizes the band over the partitions
for the mouth at the inner partition's edge (92.48 um), moves the hit pins to
the partition's east edge above the SRAMs' halo, and lets the row set the die
at 5:1. The pair channels keep rows for the fenced capture registers,
read-port address registers and read pairs. The plan's floorplan section
derives the figures, and review cases R4-1 to R4-11 read the revision.

Nets across each cut, placed top (``make trig_top-report``):

.. list-table::
   :header-rows: 1

   * - cut
     - r10 (band outline, old RTL)
     - r11 (cuts outline, new RTL)
   * - west mouth (P1 east edge)
     - 348
     - 249
   * - S0/pair
     - 550
     - 369
   * - S1/centre
     - 647
     - 349
   * - centre/S2
     - 687
     - 384
   * - east mouth (P2 west edge)
     - 350
     - 214

The widest buses at the S1/centre cut are now the occupancy bits between
matchers (93), the read pair's data (32), ``trigger_control``'s own nets
(29) and the configuration value (16):

.. code-block:: text

   S1/centre cut, by bus
     occupied                                        93
     pair_data                                       32
     u_control (internal)                            29
     cfg_value                                       16
     record_timestamp                                13

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - old RTL on the cuts outline
     - r11
   * - die
     - 5114.28 x 1022.72 um, 5.23 mm2
     - 4651.52 x 930.24 um
     - 4665.32 x 932.96 um, 4.35 mm2
   * - partition
     - 786.60 x 690.88 um
     - 655.04 x 829.12 um
     - 656.88 x 831.64 um
   * - top start density (of the free area)
     - 10.8%
     - 21.8%
     - 20.9%
   * - global-route overflow at placement
     - 2,011 (r06, after its fixes)
     - 7,335 (met1 5,695)
     - 4 (met2)
   * - setup at placement, ss, ideal clocks
     - -0.45 ns (r06)
     - +2.53 ns
     - +1.62 ns

The old RTL on the new outline overflowed by 7,335, mostly on met1 and met3
in the strip over ``S1`` and ``S2``, where ``match_select``'s 288 inputs and
the configuration bus met; global routing then took nets straight across an
SRAM. With the narrowed buses the same outline routes with 4 overflows. The
die area goal of 3.79 mm2 stays out of reach: the row's SRAMs, halos and
columns take about 2,020 um, and with no band the row gives about 3.95 mm2.

Not run at this stage: the clock tree, detailed routing and sign-off of the
new floorplan.
