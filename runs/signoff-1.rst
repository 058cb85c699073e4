First whole sign-off run
========================

Run full-1 is ``signoff run signoff/chain_router.toml`` on route-3, the routed database that ``make finish`` built from commit 9e0e38e (the flow with buffered output and clock ports), while the back-end scripts and the second bench of the test modes were still being edited in the working tree. The mutant result of this run counts that second bench, which was not yet committed. Its verdict was SIGNOFF FAIL. Apart from rows of the pending list under which nothing failed any more, four items failed:

::

   fail setup/func/slow_1p08V_125C: -0.22232 ns, u_tracker.slot_free[59]/Q to u_tracker.slot_tag[353]/D; 14 of 11772 endpoints miss, by 1.508 ns in all
   fail setup/capture/slow_1p08V_125C: the same paths
   fail hold/shift/fast_1p32V_m40C: -0.026274 ns, u_read_buffer.u_cpl_fifo.wr_gray[3]/Q to ...g_wr_gray_sync[3].u_sync.stage1/D; 9 of 11633 endpoints miss
   fail hold/shift/typ_1p20V_25C: -0.002212 ns, the same path
   error run: runs/signoff.csv has no row for chain_router

Everything else passed: DRC (0 markers), LVS, routing (0 router violations), antenna, grid, IR drop, power, crossings, structure, equivalence, RTL match, gate-level simulation, mutants and coverage, clocks, electrical and the constraints.

.. list-table::
   :header-rows: 1

   * - figure
     - full-1
   * - setup slack, func slow
     - -0.222 ns
   * - setup slack, func fast / typical
     - +3.71 / +2.76 ns
   * - hold slack, func fast
     - +0.041 ns
   * - hold slack, shift fast
     - -0.026 ns
   * - power (workload)
     - 51.7 mW, 22.7 mW of it in the clock
   * - static IR drop
     - 0.094% (1.12 mV)
   * - placed cells, utilization
     - 39,843, 57.8%
   * - clock latency (sign-off's mean), port skew
     - 2.17 ns, 0.20 ns

Cause and fix. The flow's own extraction uses nominal RC, while sign-off times the slow corner with maximum RC, so the flow saw +0.43 ns where sign-off saw -0.22 ns on the tracker's slot table. The shift-mode misses are the Gray pointer crossings: in shift mode both ends run on clk_scan, and each pointer flop sits beside its synchronizer. The flow repaired hold in func mode only, because a second constraint file read into the same session keeps the first one's exceptions. The ECO stage (``flow/eco.tcl``) times the routed database with sign-off's own parasitics, repairs setup, and puts a delay cell before each of the 28 synchronizer first stages, then reroutes incrementally. Run full-eco judges that database.

The IR figure comes from a grid fed over all its top straps, which the closing notes call optimistic. The block pins stand in for the chip top's bumps, which are not known yet.
