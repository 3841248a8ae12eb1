ci-time: time of the landing checks
===================================

The landing checks (``.ci/run``, which calls ``make ci``) aim at 20 minutes
on the CI machine, with 15 cores. This record gives the time of every step.

Before
------

Commit c4ee7ec, on a clean clone with an empty HOME, a fresh build folder
and the machine's 15 cores. ``scripts/ci.sh`` then ran eight steps one after
the other, and the flow went to detailed placement (``3_place.odb``) before
the placed checks. Other layout runs at 8 threads shared the machine (load
average 10 to 17 during the run).

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - model-selftest
     - 1
   * - fourstate
     - 4
   * - fourstate-fault
     - 5
   * - signoff-function (``--only lock,design,bench,coverage,mutants``)
     - 2,449
   * - flow-placed (``make ci-flow``: synthesis 78, floorplan 35, placement
       350, then the placed, floorplan and scan checks)
     - 602
   * - signoff-early (on ``3_place.odb``)
     - 103
   * - scan-shift
     - 119
   * - scan-shift-fault
     - 187
   * - Whole run (``CI exit 0``, 8 of 8 passed)
     - 3,470

Within placement, global placement took 206 s, repair 57 s and detailed
placement 80 s. The sign-off function checks are most of the run. Each of
their three bench builds (bench, coverage, mutants) compiled the file
``Vbench_tsavorite_rge_tb__0.cpp`` of 14.4 MB, and the bench's compile ran
from 9 s to 2,252 s of the sign-off run on that one file.
