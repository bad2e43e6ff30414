RTL freeze
==========

The RTL is frozen at commit 82e9f5d. The last changes before the freeze came
from the runs and the review:

* the partition registers its configuration pins (review case R3-5 and the
  rate loop's setup paths, run r03), with clock gates moved to
  ``sdlclkp_4``;
* the trigger result registers take their reset on the free clock (the
  partition's gate-level simulation with one seed, run r07).

The bench passes every run on this RTL (``make bench``), and coverage and
mutants run in CI.

The floorplan uses this outline:

.. list-table::
   :header-rows: 1

   * - level
     - width (um)
     - height (um)
     - area
   * - ``trig_top``
     - 5114.28
     - 1022.72
     - 5.2305 mm2
   * - ``pixel_stripe``
     - 786.60
     - 690.88
     - 0.5434 mm2

The locked limits have no outline entry, so the outline is stated here and
in the plan, and the floorplan check holds the placed top to it.

From here on, an RTL change needs a reason from a report, a review or a
failing test, recorded in this folder.
