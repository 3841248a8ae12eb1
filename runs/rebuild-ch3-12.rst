rebuild-ch3-12: release 1.1's database rebuilt from the committed defaults
==========================================================================

The ECO of release 1.2 starts from release 1.1's final database, which make
must rebuild from main. Main's defaults had moved to the compact floorplan
of the fourth tree attempt and had gained a ``repair_design`` step after the
tree. Commit fab479c set them back: ``FLOORPLAN_STYLE`` defaults to
``rows``, and the extra repair is the option ``CTS_REPAIR_DESIGN``, off.
Every other change to the flow since release 1.1 sits behind an option
whose default takes release 1.1's path.

A clean clone of commit fab479c with an empty build folder ran ``make final
NUM_CORES=8``. Each stage's database was compared with route-ch3-12's::

   1_2_yosys.v     0f1d7233717c1fa2   same
   1_synth.odb     3db05aea9ecb418b   same
   2_floorplan.odb ea8fe86f8590e3d3   same
   3_place.odb     32ae3b17bae762b1   same
   4_cts.odb       efe0609c75f4d8e3   same
   5_1_grt.odb                        differs

route-ch3-12's logs show that its stages up to global routing ran at 4
threads and the router and later stages at 8. The global-route database
of the rebuild differed in 30 million bytes, although every figure in the
two logs is the same. The run was stopped, commit 9afdeb9 pinned global
routing at 4 threads, and the same build folder ran on from global routing
(its key removed by hand). The database differed again, at 4 threads, in
the same way. Written out, the two databases give the same DEF and the same
route guides, byte for byte, and the same instances, nets, IDs and guide
counts, so the difference lies in data that neither form carries. The
router then wrote route-ch3-12's routed database bit for bit, and so did
every stage after it::

   5_2_route.odb   8d8236f45c3c81c8   same
   5_route.odb     e987ac8bb802dab0   same
   6_final.odb     8e1dc8ad790414e4   same, release 1.1's final database
   6_final.def     b18b01bd3c457f26   same
   6_final.v       f153796d657936cc   same
   6_final.spef    c38494ac96e876d2   differs only in its *DATE line
   6_final.gds     a004d66ad7dc8443   differs in 3,944 bytes, the GDS dates

Stage times at 8 threads (4 for global routing) beside other runs: synthesis
66 s, floorplan 28 s, placement 441 s, tree 317 s, global routing 2,222 s
(2,247 s at 8 threads), detailed routing 6,045 s, repair 1,897 s and final
329 s, about 3 hours in all.

Not done here: the rebuild was not one run from an empty folder, since the
first run stopped after global routing and the second went on in its build
folder; a single ``make signoff`` from an empty build folder is the release
run of release 1.2. Global routing stays pinned at 4 threads, as
route-ch3-12 ran it; whether the router gives the same database from an
8-thread global route was not tried.

``make signoff`` was started once in this build folder, with every flow
and ECO stage up to date by its key, to try the order of its steps: the
hand-off views passed in 1,060 s beside the ECO stages, and then release
1.1's sign-off run, the three lanes of own checks, the ECO's views and the
ECO's three lanes started side by side. It was stopped there, about 18
minutes in, and none of its results is used.
