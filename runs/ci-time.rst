ci-time: time of the landing checks
===================================

The landing checks (``.ci/run``, which calls ``make ci``) aim at 20 minutes
on the CI machine, with 15 cores. This record gives the time of every step
before and after the checks were put in lanes side by side.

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

Cause of the long bench builds
------------------------------

Verilator inlines every task into the process that calls it, so the
bench's main process was one coroutine of 197,304 lines. The sign-off
command moves a coroutine that long into a file of its own and compiles it
without optimization, but only in the root class's files
(``Vbench___024root__*.cpp``). In the stop and restart run, each channel's
gate sequence was started by a ``fork ... join_none`` that captured the
loop variable. Verilator builds a class for that dynamic scope, and a
module that holds a class is never inlined (its debug output reads ``No
inline hard: class`` for ``tsavorite_rge_tb``), so the bench top kept a
class of its own and its process was compiled at ``-O1``.

The run now starts the gate sequences as fixed branches of its fork, one
for each possible channel. The bench top is then merged into the root, and
a bench build takes about 2 minutes. The three stop and restart runs print
the same log lines as before, coverage is unchanged (98.49% of lines and
98.46% of branches, with the same list of uncovered points), and mutants
give the same verdicts (28 of 30 and 17 of 20 caught, survivors 11, 26, 94,
96 and 103). Only the run that first catches each mutant differs, because
sign-off orders the runs by their measured times.

Lanes
-----

``scripts/ci.sh`` runs three lanes side by side, each on its own share of
the 15 cores:

.. list-table::
   :header-rows: 1

   * - Lane
     - Cores
     - Steps
   * - function
     - 8 (``signoff -j 8``)
     - signoff-function
   * - flow
     - 4 (``NUM_CORES=4``, then 1, 1 and 2)
     - flow-gp, then three sequences: check-placed, check-floorplan,
       check-floorplan-fault and scan-shift-fault; scan-shift;
       signoff-early (``-j 2``)
   * - rtl
     - 3
     - model-selftest, fourstate, fourstate-fault, and later the ECO bench

The flow stops at global placement (``make place-gp``,
``3_3_place_gp.odb``). The scan chains are stitched at the end of that
step (``flow/scan_stitch.tcl`` as ``POST_GLOBAL_PLACE_TCL``), so its
database holds all eight chains (12,607 flops). Global placement gives the
same database at 3 threads as a full flow run at 8 threads on the same
inputs (sha1 prefix 6335e9bb25e38e6a2e09 in both logs), so CI places what
the full flow places.

The modes of the placed checks, ``signoff run --early`` and the scan shift
read the global placement. The layout checks could not read it as it is::

   FAIL: check_placement: DPL-0033
   check: 15860 supply pins on no net
   FAIL: check_power_grid -net VDD: PSM-0069
   check: keep-outs of 10.0 um around 6 macros, 95 cells inside

The cells are not yet on their rows, and the buffers of timing-driven
global placement get their supply pins from ``global_connect`` after
detailed placement. The layout and floorplan checks therefore read a copy
legalized by detailed placement alone with the flow's tie cell padding and
supply connections (``scripts/legalize_gp.tcl``, 7 s, no placement
failure, largest move 113.5 um). The copy has no repair buffers, so the
floorplan check reads 43.03% utilization. It stands for the legality and
the supplies of the global placement alone. ``make place`` repairs before
it legalizes, and ``make ci-flow`` still checks that database.

On the global placement ``scan_en`` is still one net of 12,608 loads,
and the floorplan check searched it for its driver at every scan flop. It
took 791 s. The check now keeps each net's driver, and it takes 5 s here
and 9 s on a detailed placement (34 s before), with the same report.

After
-----

Commit b49bd9e, on a clean clone with an empty HOME and a fresh build
folder, as before. This trial builds release 1.1's rows floorplan, the
flow's default since commit fab479c, where the before commit built the
compact floorplan. Other layout runs at 8 threads shared the machine, and
the load average lay between 15.3 and 26.7 during the run, so every time
below is longer than on a free machine (global placement alone took 205 s
at 3 threads, here 281 s). The trial passed 11 of 11 steps. The commits
after it change a comment, the documents and the list of tools that
``.ci/run`` looks for (``flock``).

.. list-table::
   :header-rows: 1

   * - Step
     - Lane
     - Before (s)
     - After (s)
   * - model-selftest
     - rtl
     - 1
     - 2
   * - fourstate
     - rtl
     - 4
     - 5
   * - fourstate-fault
     - rtl
     - 5
     - 5
   * - signoff-function
     - function
     - 2,449
     - 542
   * - flow-placed, now flow-gp (synthesis, floorplan, placement)
     - flow
     - 602 with its checks (78, 35, 350)
     - 415 (89, 37, 288)
   * - check-placed
     - flow
     - in flow-placed
     - 95
   * - check-floorplan
     - flow
     - in flow-placed
     - 5
   * - check-floorplan-fault
     - flow
     - in flow-placed
     - 6
   * - signoff-early
     - flow
     - 103
     - 198
   * - scan-shift
     - flow
     - 119
     - 169
   * - scan-shift-fault
     - flow
     - 187
     - 121
   * - function lane
     -
     -
     - 542
   * - flow lane
     -
     -
     - 643
   * - rtl lane
     -
     -
     - 12
   * - Whole run
     -
     - 3,470
     - 643

The flow lane bounds the run: global placement, then the early sign-off
and the sequence that ends with the broken-chain scan shift. Each scan
shift spends most of its time in one ``vvp`` process (105 s on a quiet
core). The function lane follows 100 s behind. Its bench and coverage
builds ended at 128 s, its mutant build waited for cores until two builds
had ended and ran to 233 s, and the mutants took the rest.

At 8 cores the sign-off command starts a bench build of 4 cores only while
a core is free, so the third build waits for one of the first two. A share
of 9 would start all three at once, at a core taken from the flow or RTL
lane.

The figures of this trial were taken on a loaded machine. The measurement
on a free machine is still to be made, with the same command.

Second trial, with the ECO
--------------------------

The ECO's patch and its bench joined the RTL lane (``make eco-bench``:
the patch applied to a copy, and sign-off's lock, design and bench checks
of ``signoff/tsavorite_rge_eco.toml`` on 3 cores), and the flow lane
gained the ECO's start check fed the synthesized database
(``eco-start-fault``). A clean clone of commit 60fbf6d, with an empty
HOME and a fresh build folder, passed 13 of 13 in 672 s, again beside two
8-thread layout runs (load average 10.7 to 15.8 at its end)::

   function signoff-function       passed    545 s
   function lane ended at 545 s (log build/ci/lane_function.log)
   flow     flow-gp                passed    464 s
   flow     check-placed           passed     70 s
   flow     check-floorplan        passed      6 s
   flow     check-floorplan-fault  passed      7 s
   flow     eco-start-fault        passed      0 s
   flow     scan-shift             passed    135 s
   flow     signoff-early          passed    182 s
   flow     scan-shift-fault       passed    124 s
   flow lane ended at 671 s (log build/ci/lane_flow.log)
   rtl      model-selftest         passed      3 s
   rtl      fourstate              passed      6 s
   rtl      fourstate-fault        passed      8 s
   rtl      eco-bench              passed    176 s
   rtl lane ended at 193 s (log build/ci/lane_rtl.log)
   whole run: 672 s
   13 passed, 0 failed

The ECO bench takes 176 s, well inside the function lane's time, and the
flow lane still bounds the run. A measurement on a free machine was not
made in this session.

A third trial, on a clean clone of commit 38255e6 (the lanes as above, the
SRAM views and fill layer properties written through files of their own),
passed 13 of 13 in 675 s: the function lane ended at 532 s, the flow lane at
675 s and the RTL lane at 178 s, the ECO bench taking 166 s. Sign-off checks of
another layout ran beside it, and the load average was 6.8 to 8.9 at its
end. The commits after 38255e6 change run records and
documents only.

The run that counts is the one on the CI machine after work lands: on
a clean checkout of commit 35a64fa, with an empty HOME, ``.ci/run`` passed
in 502 s (8.4 minutes), as the CI system reported it. Its step table is not
on record, since the CI system keeps a run's output only when it fails.
That is within the specification's 20 minutes; the flow lane, which ended
last in every trial above, is the likely bound there too, but the CI
machine's own figures per step were not seen.

On a free machine, with nothing else running, ``.ci/run`` on a clean clone
of commit edf48e5 with an empty HOME passed 13 of 13 in 514 s (8.6
minutes). The flow lane bounded it again: flow through global placement
330 s, placement checks 56 s, floorplan check and its fault step 6 s each,
ECO start fault 0 s, scan shift 125 s, early sign-off 153 s and the scan
shift fault 116 s. Those add up to 792 s because some of them run side by
side within the lane, which ended at 514 s. The function lane (sign-off's
function checks) ended at 430 s, and the RTL lane at 158 s (the ECO bench
147 s).
