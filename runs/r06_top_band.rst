Top, placement on the band outline
==================================

After run r05 the die was resized for a routing band above the SRAMs
(review cases R3-1 to R3-8): 5114.28 x 1022.72 um, partitions of 786.60 x
690.88 um with their hit pins on the north edge, the four matchers fenced in
the upper half of the band above their own SRAMs, and a placement density of
0.31. The top was synthesized again with the partition's new pins and placed
on four threads. The first attempt stopped in detailed placement:

.. code-block:: text

   [WARNING DPL-0008] Region placement check failed (12).
    u_matcher0/class_position\[12\]$_DFF_P_
   [ERROR DPL-0033] detailed placement checks failed.

The detailed placer's improvement passes move a few fenced cells across the
fence edge and then fail their own region check. The fences now shape global
placement only and are removed before detailed placement
(``flow/trig_top/detail_place_pre.tcl``).

The placement report of the second attempt:

.. code-block:: text

   slow max: worst slack -0.454 ns, total negative slack -20.135 ns
   fast min: worst slack 0.075 ns, total negative slack 0.000 ns
   CUTS (strip from 695.3 um, 324.73 um tall, about 382 met3 tracks)
   S1/centre cut                       530        109        639
   met1            466534        192528           41.27%             8 /  1 / 14263
   met2            395561        115177           29.12%             1 /  5 / 7244
   met3            298560         82896           27.77%             6 /  1 / 880
   met4            183318          9328            5.09%             1 /  3 / 215
   Total          1343973        399929           29.76%            16 / 10 / 22602

The band works as intended: met3 is at 28% and met4 at 5%, and the matchers
sit above their SRAMs. The overflow fell from 77,226 to 22,602, and 91% of
it lies in gcells of no capacity, over the partitions and SRAMs, where the
router pushed nets that had no room beside them. The congestion report and
the placed database show two causes:

* The port buffers of ``dig_sample`` were spread out of the two rows of the
  south strip by global placement, up to 800 um from their pins
  (``input275`` of ``dig_sample[206]`` at x = 3034 um, its pin at 3833 um).
  Each sample net then ran along the strip or into the channels.
* The columns beside the SRAMs are too narrow for their vertical nets: a gap
  of 20 um carries an SRAM's 48 port-0 nets, and a pair channel of 40 um the
  read data, read addresses and clocks of two SRAMs.

The fixes go into the next run together. Ports are no longer buffered
(``DONT_BUFFER_PORTS = 1``), so each sample pin is an 8 um wire to its
partition pin. The partition pairs abut and the end bays go, since all of a
partition's top-side pins are now on its north edge and the west and east
pins stand beside the band. The 120 um gained widens the gaps to 30 um, the
pair channels to 75 um and the centre to at least 64 um, with the partition
size unchanged.

Setup at the slow corner (-0.45 ns, ideal clocks) is within the 0.67 ns
allowed before the tree. Not run: clock tree, routing.

Two more placements followed, judged the same way:

.. list-table::
   :header-rows: 1

   * - placement
     - change
     - WNS (ns)
     - overflow
     - where
   * - 2
     - band outline, fenced matchers
     - -0.45
     - 22,602
     - south strip, columns
   * - 3
     - sample buffers put back under their pins, abutted partitions, wider
       columns
     - -0.23
     - 5,702
     - centre column, where the readout had settled
   * - 4
     - soft blockage over the centre column below the band
     - -0.40
     - 2,011
     - top of the pair channels (SRAM read data)

A first attempt at placement 3 left the ports unbuffered
(``DONT_BUFFER_PORTS``), which the resizer does not repair: ``scan_en``
reached its flops 21.4 ns after the clock. The ports are buffered again and
only the sample buffers are moved.

Placement 4 went on to the clock tree (setup +0.49 ns, hold +0.15 ns after
its repair). Its global route with met1 at an adjustment of 0.45 overflowed
by 7,605, mostly horizontal, in gcells over S2 and S3 that nets from the pair
channels could not leave upwards. With 0.45 on met1 the router had a quarter
fewer met1 tracks than the placement report, which uses the platform's 0.2,
so met1 and met2 went back to 0.2.
