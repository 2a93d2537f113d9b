.. ===========================================================================
.. filter_part_signoff_1.rst : whole sign-off run of the partition
.. ===========================================================================

==========================================
Run filter_part_signoff_1: partition
==========================================

The whole sign-off command ran on the partition's final layout of run
filter_part_clock_2 with the testbench of commit ea82977, as
``signoff run signoff/filter_part.toml -j 4 --record`` (45 minutes). Its
verdict and figures, from the run's own output:

.. code-block:: text

   SIGNOFF PASS filter_part: 27 passed; not applicable: frozen, antenna,
       rebuilt, levels, goals, faults, record
   figures: bench_hint_rate_pct=99 bench_update_rate_pct=100
       bench_stash_latency_cycles=9 synth_cells=26571 die_area_um2=28349
       core_area_um2=27626 cell_area_um2=5192.8 wire_length_um=3.2808e+05
       power_mw=121.44 period_ns=0.833 setup_slack_ns=0.000838
       hold_slack_ns=0.00116 timed_endpoints=23170 exceptions=4

Selected items of the report are given in the following table.

+-----------+-------------------------------------------------------------+
| Check     | Item                                                        |
+===========+=============================================================+
| slack     | setup/func/SS +0.838 ps, req_hint_slot[3] to hint_slot[3]   |
+-----------+-------------------------------------------------------------+
| clocks    | port skew 18.1 ps at SS (limit 41.7 ps), clock pin slew     |
|           | 30.6 ps at TT (limit 60 ps)                                 |
+-----------+-------------------------------------------------------------+
| power     | 121.4 mW on the run test=workload at TT, 100% of pins       |
|           | annotated                                                   |
+-----------+-------------------------------------------------------------+
| ir        | VDD 0.62% (4.33 mV), VSS 0.63% (4.41 mV), limit 1%, fed     |
|           | over the partition's 31 M6 pin shapes of each net           |
+-----------+-------------------------------------------------------------+
| mutants   | 28 of 30 caught (bar 26), 17 of 20 in control logic (bar    |
|           | 14)                                                         |
+-----------+-------------------------------------------------------------+
| gatesim   | 22 of 22 items, from seeded and all-ones start states       |
+-----------+-------------------------------------------------------------+

The power of the SRAMs is only what their Liberty states, and the SRAM
timing views are typical only, so power, drop and the paths through the
SRAMs are estimates, as the command notes.
