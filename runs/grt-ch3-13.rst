grt-ch3-13: the larger core at placement densities 0.50, 0.45 and 0.40
======================================================================

The routed layouts of releases 1.1 and 1.2 read 45.71% utilization, over
the specification's 45%. The die is fixed, and the 20 um between core and
die edge held no ring, since the met5 straps are the supply pins. The core
was therefore grown on the same site and row grid to 5.28 um from the west
and east edges and 6.4 um from the south and north ones: 2748.04 x
1838.72 um, 5,052,876 um2 (4,924,798 before). Three builds of the RTL with
the transmit-epoch change (commit 901ab9a, before the disable and reset
mends), each from an empty build folder through global routing
(``make route NUM_CORES=8`` for the first, ``make grt NUM_CORES=4`` for the
others), differed only in ``PLACE_DENSITY``.

At 0.50, the setting of release 1.1, global routing did not converge::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 30/30
   met3            646188        186363           28.84%             3 /  0 / 342
   met4            410525         69746           16.99%             0 /  4 / 98
   Total          2232593        599666           26.86%             4 /  5 / 443
   [ERROR GRT-0116] Global routing finished with congestion.

Its congestion report names gcells in the middle of the logic band (x 1100
to 1300 um, y 400 to 1300 um), on the record store's and the dumps' nets.
A map of cell area in 20 um bins of the tree stage's placement showed bins
there at 0.98 to 1.03 of their area, after the tree and the placement's
repair had filled them. Release 1.1 had routed the same settings on the
smaller core after 16 to 19 extra iterations (runs/README.rst), so the
band was near its limit before.

.. list-table::
   :header-rows: 1

   * - Density
     - Placed utilization
     - Extra iterations
     - Overflow
     - Wire length (um)
     - Utilization after global route
   * - 0.50
     - 42.40%
     - 30 (stopped)
     - 443
     - 5,552,657
     - not reached
   * - 0.45
     - 42.38%
     - 16
     - 0
     - 5,168,969
     - 44.63%
   * - 0.40
     - 42.41%
     - 15
     - 0
     - 5,236,727
     - 44.77%

Density 0.45 became the default (commit 5ed6712): it routes without
overflow with the shorter wire and the lower utilization of the two.
Repair at global route put in 1,128 buffers (0.45) and 1,093 (0.40), and
3 and 1 hold buffers. Setup and hold slack at this stage were not
measured in these trials; the layout of the mended RTL (route-ch3-13)
gives them.
