netlist-models: asynchronous clear and preset in the netlist cell models
========================================================================

The idle power check and the stop and restart report simulate netlists with
zero-delay cell models that ``scripts/idle_power.py`` writes from the kit's
Liberty through Yosys. Yosys puts a flop's asynchronous clear and preset into
the sensitivity list of its clock process and tests their level first
(``always @(posedge CLK, posedge _0_) if (_0_) Q <= 1'h0;``). Verilator
starts that process only when a term changes. When ``rst_n`` is low from time
zero nothing changes, so a flop that sees no clock edge during reset keeps
its start value. The flops behind synthesis clock gates are such flops,
because their gate enables come from the gated registers themselves. The
stop and restart report therefore started every variable at 1
(``+verilator+rand+reset+1``), so that ``rst_n`` fell at time zero.

Each clear and preset term of a flop model is now gated by one start flag
that every cell shares. The flag is 0 at time zero and 1 at 1 ps, so a term
that is asserted from time zero rises at 1 ps and the process applies it as
at any later assertion. A first form with a latch per flop that followed the
terms was correct as well, but it ran the synthesized netlist at about
25 us/s, where the edge-only models ran at 180 to 270 us/s. The shared flag
runs at 190 to 270 us/s. The stop and restart report now starts its netlist
runs at random, with ``+verilator+rand+reset+2 +verilator+seed+N`` of each run's own
seed, as its RTL runs do.

``python3 scripts/idle_power.py --model-test`` (``make cell-models``) lints
the models with ``verilator --lint-only -Wall``, which reports nothing, and
drives 68 sequential cells of the kit (flops with and without clear and
preset, scan and enable flops, latches and clock gates, every one but the
isolation latch) through 35 steps. It makes 3,098 comparisons with the
Liberty functions from each of ten start states (all 0, all 1 and eight
random seeds). The new models pass, and the
edge-only models fail 399 checks (``make cell-models-fault``)::

   idle_power:   start +verilator+rand+reset+0: 54 checks failed, the first: ERROR step 0: sky130_fd_sc_hd__dfbbn_1 Q is 0, not 1
   idle_power:   start +verilator+rand+reset+1: 0 checks failed
   MODEL TEST FAIL (399 checks failed)

Synthesized netlist
-------------------

The runs below used the synthesized netlist of the current RTL
(``1_2_yosys.v``, sha256 634df21a379d8689). It holds 2,108 flops with an
asynchronous clear or preset. Of these, 1,240 are clocked behind synthesis
clock gates, 281 behind root gates and 587 on free clocks. A probe wrapped
around the testbench for this run (not kept in the repository) compared every
one of them with its reset value at the first rise of ``rst_n``. The same
plusargs ran on the RTL through ``scripts/run_bench.sh``.

.. list-table:: Flops not at their reset value when rst_n first rises, and the bench's verdict
   :header-rows: 1

   * - Run (each with ``+verilator+rand+reset+2 +verilator+seed+N`` of the same N)
     - Edge-only models
     - Current models
     - RTL
   * - ``+test=ring +seed=1``, N = 1
     - 0, pass
     - 0, pass
     - pass
   * - ``+test=ring +seed=1``, N = 2 to 8
     - 366, 158, 320, 123, 449, 121, 22 (all behind synthesis gates); each
       run fails with 4 to 30 errors
     - 0 in every run, each passes
     - each passes
   * - ``+test=resets``, seeds 1 and 2 (N = 1, 2)
     - 0, pass; 366, fails
     - 0 and 0, both pass
     - both pass

The edge-only models failed as the earlier runs had, for example::

   [   2265.0 ns] ERROR SCRATCH (0002): read 7b00c1cb, expected 00000000
   [   3145.0 ns] ERROR SAMPLE_PERIOD (0004): read 00c956ee, expected 002aaaab
   [  67588.7 ns] ERROR reset domain 1: BUSY stays 1

``scripts/stop_restart_report.py --netlist 1_2_yosys.v --designs netlist
--stop-seeds 1,2 --reset-seeds 1`` then ran the report's own netlist form
with the random start::

   stop_restart:   run +test=stop_restart +seed=1 +verilator+rand+reset+2 +verilator+seed+1: pass (BENCH PASS)
   stop_restart:   run +test=stop_restart +seed=2 +verilator+rand+reset+2 +verilator+seed+2: pass (BENCH PASS)
   stop_restart:   run +test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+1: pass (BENCH PASS)
   stop_restart:   records matched 181, after a clk_pkt loss 56, lost 0, duplicated 0
   STOP RESTART REPORT PASS

Every ``STAT`` line and ``stops:`` line of these three runs is the same as in
the earlier runs of the same seeds with the edge-only models and
``+verilator+rand+reset+1``.

Idle power
----------

The idle power check needs a database. It ran with ``--estimate`` on a copy of
the tree-stage database that the current layout run had written
(``4_cts.odb``), once with the current models and once with ``--edge-reset``.
These runs start every variable at 0.

.. list-table:: Standard-cell power at tt_025C_1v80, estimated parasitics (mW)
   :header-rows: 1

   * - Run
     - Edge-only models
     - Current models
   * - workload
     - 38.405
     - 38.406
   * - idle (``+idle=1``)
     - 7.132 (18.57%)
     - 7.133 (18.57%)
   * - idle without packets (``+idle=2``)
     - 6.705 (17.46%)
     - 6.705 (17.46%)

The difference is below 1 uW in every run. Every gated clock passes one more
pulse at the start, because the root gates' enable registers now take their
reset value of 1 at 1 ps instead of at their first clock edge (a gated clock
buffer of channel 1 toggles 40 times instead of 38). The flops with a preset
that only a later clock edge reached before now start at 1.

Not run
-------

The whole set of the stop and restart report (three stop_restart and two
resets runs) was not run with the random start, so the synthesized netlist's
column in the report is still the one taken with ``+verilator+rand+reset+1``.
No final netlist of the current RTL exists, and ``make idle-power``,
``make idle-power-fault`` and ``make stop-restart-report-fault`` were not run.
The figures of the idle power check on this tree-stage database are not the
project's result, which needs the routed layout.
