Tsavorite-RGE stop and restart report
=====================================

Tsavorite-RGE keeps running when clk_pkt, clk_ts or clk_ring stops. A gap of
less than 16 core cycles (213 ns) on clk_pkt or clk_ts is a pause, during
which both sides of each crossing simply wait. A longer gap is a link loss.
The core then drains what the lost domain had committed, holds that domain
in reset, and releases it in a fixed order once 16 edges in a row have been
seen again. Records that the packet side had not acknowledged are sent again
whole, from the first one that was not acknowledged. clk_ring has no monitor
and no restart sequence, because the ring node and every ring-side register
simply wait for the next edge. clk_core never stops. Disabled channels stop
at their root clock gates, and the shared engines stop at theirs once every
channel is disabled and every record has been sent.

The behaviour is specified in the Tsavorite-RGE interface (sections Idle and
Resets and clock stop) and laid out in the Tsavorite-RGE design plan
(sections Root clock gates and Resets and clock stop). This report gives the
results of the testbench's stop and restart runs and of its reset runs on
the RTL and on netlists, as printed by the runs themselves.

Runs
----

Every figure below comes from these runs of the top-level testbench
(Tsavorite-RGE testbench, sections Runs and Stop and restart report). A run
passes only when its last line is ``BENCH PASS`` and it printed no error.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``+test=stop_restart`` with ``+seed=1``, ``2`` and ``3``
     - First brackets the prompt-history write of one epoch with disables of
       channel 2. Then every channel streams at full rate while clk_pkt,
       clk_ts and clk_ring each stop 22 times, alternately a pause (50 to
       150 ns, and one 200 ns pause of clk_pkt with both packet ports at a
       boundary) and a loss (300 ns to 3 us, some of 300 to 450 ns). Sixteen
       clk_pkt stops are aimed, one after each of beats 1 to 9 of an
       ingress packet and one after each of words 1 to 7 of a record frame.
       Ring writes and reads of ``SCRATCH`` run
       through the stops, and every channel is gated off and on twice, with
       a history readback after each. Then clk_pkt and clk_ts each pause for
       100 ns and stop for 3 us while every channel is idle and packets of
       disabled streams arrive, and the engine, history and storage gates
       (``LINK_STATUS[5]`` to ``[7]``) and the history are read. Last, 42
       history reads are stepped one core cycle apart across the close of
       the history gate.
   * - ``+test=resets`` with ``+seed=1`` and ``2``
     - Commanded pkt, ts and core resets at their minimum length of 8
       clk_ring cycles (320 ns), alone and the core reset together with pkt
       and ts, mid-traffic with random backpressure, with stalled record
       frames and stalled ingress packets. Then every channel is disabled,
       and a pkt, a ts and a core reset and a 160 ns ``rst_n`` pulse are
       applied with the root gates closed, each followed by a read of the
       gates and of the history. Every reset, the first ``rst_n``
       of the run included, is followed by an access in the first cycle of
       the clock that it released: a ring request after ``rst_n``, a
       core-side read after a core pulse, a waiting packet after a pkt reset
       and strobes through the release of a ts reset (Tsavorite-RGE
       testbench, section Accesses after a reset).
   * - ``+test=resets`` with ``+seed=11`` and ``12``, each with
       ``+verilator+rand+reset+2 +verilator+seed+N`` of the same number
       (RTL only)
     - The same run from a random start state. Verilator sets every variable
       without an initial value, in the design and in the testbench, to a
       random value at time zero, before ``rst_n`` is first asserted.

On a netlist every run starts from a random state as well, with
``+verilator+rand+reset+2 +verilator+seed+N`` of the run's own seed. The cell
models of the netlist runs apply an asynchronous set or reset as a level, as
the Liberty describes it, so a flop behind a closed synthesis clock gate is
reset while ``rst_n`` is low, even when ``rst_n`` has been low since time
zero. The RTL and final netlist columns come from ``make
stop-restart-report`` on release 1.3's RTL and the final database of run
route-ch3-13 (record route-ch3-13), with the tables written from that
report's logs by ``--update-doc``. The release 1.0 and 1.1 runs (records
release-1.0 and release-1.1) gave the tables of release 1.1's RTL and
layout (route-ch3-12). The earlier versions of this report, up to commit a0ac9a1,
also gave a synthesized netlist's column; that netlist was of the RTL
before the history and storage gates, and it has not been run on the
current RTL.

The stops counted as "during the workload" are those of the 22-stop
sequences, which the run prints in its ``stops:`` line before the idle
stops. The gap ranges and the phases below include the two idle stops of
clk_pkt and of clk_ts in each run. The phase of a stop is the quarter of the
clk_core period in which the last edge before the stop fell.

Restart sequence
----------------

A loss of clk_pkt or a commanded pkt reset runs the sequencer steps below.
The time domain follows the same steps without the replay of records. The runs
time the last step only, because step 4 cannot be seen at the ports.

.. list-table::
   :header-rows: 1

   * - Step
     - Action
     - Seen at the ports as
   * - 1
     - Quiesce request (commanded reset), or hold and freeze in the cycle of
       the loss decision (link loss)
     - ``pkt_in_tready`` low; a record frame cut by the loss
   * - 2
     - Final pointers taken, committed packets processed
     - records of the committed packets, matched bit for bit
   * - 3
     - Packet domain held in reset, core side of the crossings cleared
     - ``LINK_STATUS[3]`` (``[4]`` for ts)
   * - 4
     - 16 edges in a row, then the hold released, the pkt synchronizer
       released in clk_pkt, the alive report synchronized into the core, and
       the core side released
     - not visible
   * - 5
     - Core ready synchronized into clk_pkt, ``pkt_in_tready`` raised,
       records resumed from the first one not acknowledged
     - time from the first clk_pkt edge after the stop to ``pkt_in_tready``
       (for clk_ts, the read of ``LINK_STATUS`` that shows the time domain
       released)

Results
-------

The tables below are written by ``scripts/stop_restart_report.py`` from the
runs above. A column heading names the design that ran: the RTL, or the
final netlist written from the routed database (``6_final.odb``). Netlists are simulated with
zero-delay cell models, built from the Liberty functions at tt_025C_1v80 as
for the idle power check.

.. results start

Stops
~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL
     - final netlist
   * - clk_pkt stops during the workload (pauses, losses)
     - 66 (33, 33)
     - 66 (33, 33)
   * - clk_pkt pause gaps, below 213 ns
     - 53.3 to 200.0 ns
     - 52.1 to 200.0 ns
   * - clk_pkt loss gaps, above 213 ns
     - 328.3 to 3008.0 ns
     - 325.1 to 3008.0 ns
   * - clk_pkt stops by quarter of the clk_core period (1 to 4)
     - 13 / 21 / 24 / 14
     - 21 / 17 / 17 / 17
   * - clk_ts stops during the workload (pauses, losses)
     - 66 (33, 33)
     - 66 (33, 33)
   * - clk_ts pause gaps, below 213 ns
     - 52.5 to 148.1 ns
     - 52.0 to 149.1 ns
   * - clk_ts loss gaps, above 213 ns
     - 335.8 to 3012.5 ns
     - 319.6 to 3012.5 ns
   * - clk_ts stops by quarter of the clk_core period (1 to 4)
     - 14 / 19 / 16 / 23
     - 20 / 16 / 19 / 17
   * - clk_ring stops during the workload (pauses, losses)
     - 66 (33, 33)
     - 66 (33, 33)
   * - clk_ring pause gaps, below 213 ns
     - 53.3 to 149.6 ns
     - 52.1 to 149.2 ns
   * - clk_ring loss gaps, above 213 ns
     - 322.1 to 2900.3 ns
     - 328.1 to 2990.4 ns
   * - clk_ring stops by quarter of the clk_core period (1 to 4)
     - 17 / 65 / 51 / 17
     - 28 / 26 / 31 / 65

Transfers cut by a stop
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL
     - final netlist
   * - clk_pkt inside an ingress packet, by beats taken
     - 0:0 1:4 2:14 3:9 4:11 5:6 6:8 7:4 8:4 9:5 10:0 11:0
     - 0:0 1:4 2:9 3:10 4:10 5:11 6:8 7:3 8:3 9:5 10:0 11:0
   * - clk_pkt inside a record frame, by words taken
     - 0:0 1:4 2:3 3:4 4:3 5:3 6:3 7:3 8:0 9:0
     - 0:0 1:3 2:3 3:4 4:3 5:3 6:3 7:3 8:0 9:0
   * - clk_pkt between transfers
     - 7
     - 8
   * - clk_ring inside a request frame, by word sent
     - 0:3 1:3 2:0 3:2
     - 0:3 1:5 2:1 3:3
   * - clk_ring inside a response frame, by word received
     - 0:1 1:1 2:3 3:2
     - 0:5 1:3 2:0 3:1
   * - clk_ring between frames
     - 135
     - 129

Restarts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL
     - final netlist
   * - clk_pkt losses, idle ones included, each followed by ``pkt_in_tready``
     - 36
     - 36
   * - clk_pkt return to ``pkt_in_tready``
     - 448.0 to 736.0 ns
     - 464.0 to 624.0 ns
   * - clk_ts losses with the release seen in ``LINK_STATUS``
     - 33
     - 33
   * - clk_ts return to the read that shows the release
     - 791.0 to 5764.6 ns
     - 785.1 to 7866.4 ns

Records and gates
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL
     - final netlist
   * - records matched bit for bit
     - 263
     - 261
   * - of them after a clk_pkt loss
     - 90
     - 88
   * - records lost, duplicated
     - 0, 0
     - 0, 0
   * - channel 0 gated off, on
     - 51, 48
     - 51, 48
   * - channel 1 gated off, on
     - 51, 48
     - 51, 48
   * - channel 2 gated off, on
     - 82, 79
     - 81, 78
   * - engine gate closes, opens (reads of ``LINK_STATUS[5]``)
     - 9, 6 (54)
     - 7, 4 (54)
   * - history gate closes, opens (reads of ``LINK_STATUS[6]``)
     - 9, 6 (54)
     - 9, 6 (54)
   * - storage gate closes, opens (reads of ``LINK_STATUS[7]``)
     - 6, 3 (54)
     - 6, 3 (54)
   * - storage clock enabled in reads of a held packet domain
     - 12 of 12
     - 12 of 12
   * - history words read while idle, matched
     - 36, 36
     - 36, 36
   * - history words read across the history gate's close, matched
     - 126, 126
     - 126, 126

History write window
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL
     - final netlist
   * - ``+test=stop_restart +seed=1``
     - boundary between leads -226.5 and -210.5 ns, disables 3 of 3 after the epoch sample, 10 tries in all
     - boundary between leads -218.5 and -202.5 ns, disables 3 of 3 after the epoch sample, 10 tries in all
   * - ``+test=stop_restart +seed=2``
     - boundary between leads -226.1 and -210.1 ns, disables 3 of 3 after the epoch sample, 11 tries in all
     - boundary between leads -218.1 and -202.1 ns, disables 3 of 3 after the epoch sample, 10 tries in all
   * - ``+test=stop_restart +seed=3``
     - boundary between leads -219.3 and -203.3 ns, disables 3 of 3 after the epoch sample, 10 tries in all
     - boundary between leads -219.3 and -211.3 ns, disables 3 of 3 after the epoch sample, 10 tries in all

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset, as printed
     - RTL
     - final netlist
   * - rst_n at the start of the run
     - 4
     - 2
   * - pkt alone, 8 ring cycles, mid-traffic
     - 4
     - 2
   * - ts alone, 8 ring cycles, mid-traffic
     - 4
     - 2
   * - pkt alone, 8 ring cycles, mid-traffic, record frame cut
     - 4
     - 2
   * - pkt alone, 8 ring cycles, mid-traffic, ingress packet cut
     - 4
     - 2
   * - core, 100 ring cycles
     - 4
     - 2
   * - core, 8 ring cycles
     - 4
     - 2
   * - pkt alone, 8 ring cycles, mid-traffic, record frame cut, ingress packet cut
     - 4
     - 2
   * - core with pkt and ts, 8 ring cycles
     - 4
     - 2
   * - pkt with the gates closed, 200 ring cycles, channel enabled in the hold
     - 4
     - 2
   * - ts with the gates closed
     - 4
     - 2
   * - core with the gates closed
     - 4
     - 2
   * - rst_n for 160 ns with the gates closed
     - 4
     - 2

.. list-table::
   :header-rows: 1

   * - History words matched after a reset with the gates closed
     - RTL
     - final netlist
   * - after the pkt reset
     - 8 of 8
     - 4 of 4
   * - after the ts reset
     - 8 of 8
     - 4 of 4
   * - after the core reset
     - 8 of 8
     - 4 of 4
   * - after rst_n
     - 8 of 8
     - 4 of 4

First-cycle accesses
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Access in the first cycle after a reset
     - RTL
     - final netlist
   * - ring request not taken, 3 of its words passed
     - 8
     - 0
   * - packet held off and taken
     - 28
     - 14
   * - ts strobe at every edge through the release
     - 12
     - 6
   * - ring read answered with status 0
     - 16
     - 8
   * - ring request not taken, 2 of its words passed
     - 0
     - 4

Inputs
~~~~~~

.. list-table::
   :header-rows: 1

   * - Design
     - Design file
     - Simulated
   * - RTL
     - ``design.json``
     - RTL files of design.json
   * - final netlist
     - ``design.json``
     - ``build/flow/results/sky130hd/tsavorite_rge/base/6_final.odb``

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Design
     - Run
     - Stops during the workload (clk_pkt, clk_ts, clk_ring)
     - Last line
   * - RTL
     - ``+test=stop_restart +seed=1``
     - 22, 22, 22
     - BENCH PASS
   * - RTL
     - ``+test=stop_restart +seed=2``
     - 22, 22, 22
     - BENCH PASS
   * - RTL
     - ``+test=stop_restart +seed=3``
     - 22, 22, 22
     - BENCH PASS
   * - RTL
     - ``+test=resets +seed=1``
     - none
     - BENCH PASS
   * - RTL
     - ``+test=resets +seed=2``
     - none
     - BENCH PASS
   * - RTL
     - ``+test=resets +seed=11 +verilator+rand+reset+2 +verilator+seed+11``
     - none
     - BENCH PASS
   * - RTL
     - ``+test=resets +seed=12 +verilator+rand+reset+2 +verilator+seed+12``
     - none
     - BENCH PASS
   * - final netlist
     - ``+test=stop_restart +seed=1 +verilator+rand+reset+2 +verilator+seed+1``
     - 22, 22, 22
     - BENCH PASS
   * - final netlist
     - ``+test=stop_restart +seed=2 +verilator+rand+reset+2 +verilator+seed+2``
     - 22, 22, 22
     - BENCH PASS
   * - final netlist
     - ``+test=stop_restart +seed=3 +verilator+rand+reset+2 +verilator+seed+3``
     - 22, 22, 22
     - BENCH PASS
   * - final netlist
     - ``+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+1``
     - none
     - BENCH PASS
   * - final netlist
     - ``+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+2``
     - none
     - BENCH PASS

Verdict of the report: RTL passes, final netlist passes.

.. results end

Every ``STAT reset`` line of the RTL and final netlist runs carries its
access in the first cycle after the reset.

On the RTL, three words of the request after ``rst_n`` pass where silicon
would pass two, because a zero-delay flop takes the word at the edge that
releases the ring node's synchronizer. The final netlist passes two.

The final netlist is not cycle for cycle the same as the RTL in these runs.
The same seeds found the history write window at other leads (with seeds 1
and 3), more records were sent, and the longest return of ``pkt_in_tready``
after a clk_pkt loss grew. The cause has not been examined. Channel 2
counts the disables of the history write window as well as its two gate
cycles in the workload.

Not covered
-----------

The runs leave the following open:

* The intermediate steps of the sequencer (the hold release, the
  synchronizer release, the alive report and the core release) are not
  visible at the ports, so only the time from a clock's return to the last
  release is measured.
* The release of the time domain is seen through ``LINK_STATUS`` reads that
  take about 0.5 us each, while clk_ring itself stops at random, so the
  figure is an upper bound and not a latency.
* clk_ring stops are not followed by a measured restart, because the ring
  has none. Ring accesses during the stops must answer correctly, and every
  run checks them.
* The engine, history and storage gates are read in the idle part of each
  stop_restart run and around the resets with the gates closed, where the
  opens counted are those of a clock loss's drain and release. Their opens
  after a ``CH_ENABLE`` write are checked by the ``disable_midtraffic`` run,
  which is not part of this report.
* The resets are applied at random times in traffic, with a record frame
  stalled at a random word and an ingress packet stalled at its fourth beat,
  and not in each cycle of a transfer between clocks. Only the clock stops
  are aimed at each beat and word.
* ``rst_n`` is pulsed at its minimum length (160 ns) only with every gate
  closed. In the runs from a random start state, the first ``rst_n`` lasts
  200 to 340 ns.
* The first clk_pkt and clk_ts edges after the release of the packet and
  time domains cannot be seen at the ports. The runs cover them with a beat
  that waits through the whole closed spell of ``pkt_in_tready`` and with a
  strobe at every clk_ts edge from the command until the release is seen,
  so a domain that took its first transfer one edge late would pass.
* Netlists are simulated without delays, so recovery, removal and
  synchronizer timing are left to static timing, and metastability is not
  modelled.
* The resets runs with seeds 11 and 12 are run on the RTL only, because
  every netlist run starts from a random state of its own.

Reproducing the report
----------------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make stop-restart-report``
     - builds the bench on the RTL with ``scripts/run_bench.sh`` and around
       the final netlist, runs every run above on both, and writes
       ``build/stop_restart/summary.txt`` and ``summary.json``. It fails
       when a run fails, a ``STAT`` line is not understood, a clock stopped
       fewer than 20 times during the workload, a channel was not gated off
       and on, or a record was lost or duplicated.
   * - ``make stop-restart-report STOP_RESTART_ARGS="--netlist FILE --designs netlist"``
     - the same on another netlist, such as the synthesized one
   * - ``python3 scripts/stop_restart_report.py --design FILE --db DB --label NAME --out DIR``
     - the same runs on the RTL and bench of another design file, such as
       an ECO's patched copy, and on its database, in a work folder of its
       own. The summary names the design file and the database or netlist
       of every design.
   * - ``make stop-restart-report-fault``
     - feeds the report the logs of one good RTL run with a record lost,
       with clk_ring stopped 9 times, with a ``STAT`` line reworded, and with
       the accesses after each reset left out. It passes only when the report
       fails each for that reason.

``--update-doc`` rewrites the tables of this document from the summary, and
``--merge FILE`` keeps the designs of an earlier ``summary.json``. To add
another netlist's column while keeping the RTL and final netlist columns,
you run ``make stop-restart-report STOP_RESTART_ARGS="--netlist NETLIST
--designs netlist --merge FILE --update-doc"`` with the summary of the
release run as FILE. The tables above were written with ``--designs ""
--merge FILE --update-doc``, which runs nothing and rewrites the tables from
FILE alone. ``make stop-restart-report`` does not build the final netlist
itself, and it fails when ``6_final.odb`` is missing, so run ``make final``
first.
