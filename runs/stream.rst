Stream testbench
================

Two open items of release 1.2 were closed with a top-level testbench of the project's own (``tests/stream/chain_router_stream_tb.sv``), written from the specification and the interface: the pacing floor of the 111 MHz grade, which the locked bench does not reach, and the power of a saturated write stream (review row N6). The bench was built with Verilator as the period sweep builds the locked bench, from the RTL of release 1.2 (rtl/ as at commit 9e798ad, unchanged). Power was measured on the routed ECO database of release 1.2 (commit 9e798ad) with the installed ``signoff`` command. The specification's section Verification, Stream testbench describes the runs.

Pacing floor
------------

The ``pacing`` run sends a burst of 8 READs and then 128 commands one every 9 frames (a WRITE and three READs in turn, the free frames filling the next WRITE's slot), against a controller that takes one command in 32 clk_mem cycles. Seven seeds move clk_mem's start and the controller's acceptance cycle.

::

   $ make -f tests/tests.mk pacing-floor
   pacing-floor-g111: 14 runs at clk_frm 9 ns and clk_mem 10.125, 10 ns, 14 passed, 0 failed
   PASS pacing-floor-g111
   pacing-floor-g100: 14 runs at clk_frm 10 ns and clk_mem 11.25, 11.111 ns, 14 passed, 0 failed
   PASS pacing-floor-g100

   $ make -f tests/tests.mk pacing-floor-bad
   BENCH FAIL pacing: 4 of 136 commands dropped (CMD_FULL reads 4, 132 mc_cmd handshakes) at clk_frm 9.000 ns and clk_mem 10.500 ns
   PASS pacing-floor-bad: at clk_frm 9 ns and clk_mem 10.5 ns the bench reports the dropped commands

The first command lost at 10.5 ns is command 50 (j = 42 after the burst), well before j = 77, from which the specification derives that a loss is certain. At 10.25 ns, a period 1.2% over the floor, every seed lost one command. At both floors at most 9 commands were sent and not yet taken.

.. list-table::
   :header-rows: 1

   * - clk_frm / clk_mem
     - runs
     - commands dropped
     - ``CMD_FULL``
   * - 9 / 10.125 ns
     - 7
     - 0
     - 0
   * - 9 / 10 ns
     - 7
     - 0
     - 0
   * - 10 / 11.25 ns
     - 7
     - 0
     - 0
   * - 10 / 11.111 ns
     - 7
     - 0
     - 0
   * - 9 / 10.25 ns
     - 7
     - 1 each
     - 1 each
   * - 9 / 10.5 ns
     - 7
     - 4 each
     - 4 each

Bursts of WRITEs
----------------

The first version of the run put 8 WRITEs from filled slots in the burst, and it dropped one command at the floor in some seeds, and at clk_mem 10 ns too:

::

   BENCH FAIL pacing: command 16 (WRITE, address e49ae077) never reached mc_cmd
   BENCH FAIL pacing: 1 of 136 commands dropped (CMD_FULL reads 1, 135 mc_cmd handshakes) at clk_frm 9.000 ns and clk_mem 10.000 ns

A trace of the handshakes showed the cause. ``mem_port`` pops a WRITE only while no accepted WRITE waits for its burst, and back-to-back bursts start 37 clk_mem cycles apart (beat 31 of write 0 at 13,916 ns, beat 0 of write 1 at 13,976 ns, with clk_mem at 10 ns). The controller took writes 0 to 6 at 320 ns intervals, then found ``mc_cmd_valid`` low at its cycle at 15,786 ns, because write 7 waited behind write 6, and took write 7 at 16,106 ns. The ``mc_cmd`` register was empty meanwhile, so ``cmd_fifo`` alone held the backlog, and at the floor the lost cycle is never made up.

The specification's arithmetic assumes that every waiting command can be taken, so the run now sends the burst as READs, and ``make -f tests/tests.mk pacing-write-burst`` keeps the case with 8 WRITEs. It fails as it stands:

::

   FAIL pacing-write-burst: 11 of 28 runs dropped commands

Over 8 seeds, bursts of up to 6 WRITEs passed at 9 / 10.125 ns, 9 / 10 ns and 10 / 11.25 ns, 7 WRITEs dropped a command in 2 of 8 at each floor, and 8 WRITEs in 3 or 4 of 8. The target is not in CI. The stream's first command is a WRITE, so these bursts put one more WRITE in a row than they hold. The fix is the host rule of the next section.

Write rule
----------

The specification now limits the host to six WRITEs in a row, besides one command in 9 frames and bursts of 8. Releases 1.0 to 1.2 were specified without that limit, and a host that keeps the old rules can lose a WRITE or READ to ``CMD_FULL``, counted and not silent. The block is unchanged (rtl/ as at a239d8c).

The cause was measured with ``make -f tests/tests.mk pacing-trace``, a second build of the bench with a monitor bound into ``mem_port``. In the burst of 8 WRITEs at 9 / 10 ns the monitor printed, among others:

::

   TRACE write 5: pop 1484, first edge with mc_cmd_valid 1485 (+1), accepted 1494 (+9), burst start 1520 (+26), last beat 1556 (+36), ws_done 1557 (+1), start 1 after the previous last beat, 37 after the previous start, pop 1 after the previous start
   TRACE write 6: pop 1521, first edge with mc_cmd_valid 1522 (+1), accepted 1526 (+4), burst start 1557 (+31), last beat 1593 (+36), ws_done 1594 (+1), start 1 after the previous last beat, 37 after the previous start, pop 1 after the previous start
   TRACE lost slot at cycle 1558: a WRITE waits in cmd_fifo, mc_cmd_valid low, 32 cycles after the last acceptance
   TRACE write 7: pop 1558, first edge with mc_cmd_valid 1559 (+1), accepted 1590 (+31), burst start 1594 (+4), last beat 1630 (+36), ws_done 1631 (+1), start 1 after the previous last beat, 37 after the previous start, pop 1 after the previous start

The lags from acceptance to burst start ran 1, 6, 11, 16, 21, 26 and 31 cycles, and the eighth WRITE, which can be taken 2 cycles after the seventh burst starts, missed the acceptance cycle 32 cycles after the seventh. The specification derives the rule from this recurrence (Write issue timing).

``pacing-write-rule`` fills every slot, sends a burst of six WRITEs, a READ and a WRITE, then runs of six with a READ between them while filled slots last, with a controller at one command in 32 cycles and with one that takes every WRITE as soon as it is presented. ``pacing-write-rule-bad`` runs one WRITE beyond the rule.

::

   $ make -f tests/tests.mk pacing-write-rule
   pacing-write-rule: accept=slot clk_frm 9 ns, clk_mem 10.125 ns: 7 of 7 runs passed
   ...
   pacing-write-rule: accept=early clk_frm 10 ns, clk_mem 11.111 ns: 7 of 7 runs passed
   56 passed, 0 failed
   PASS pacing-write-rule: 56 runs

   $ make -f tests/tests.mk pacing-write-rule-bad
   runs of 7, seed 5: BENCH FAIL pacing: 1 of 136 commands dropped (CMD_FULL reads 1, 135 mc_cmd handshakes) at clk_frm 9.000 ns and clk_mem 10.125 ns
   runs of 8, seed 1: BENCH FAIL pacing: 4 of 136 commands dropped (CMD_FULL reads 4, 132 mc_cmd handshakes) at clk_frm 9.000 ns and clk_mem 10.125 ns
   PASS pacing-write-rule-bad: all 18 runs beyond the write rule report the dropped commands

Both take 37 s together and run in CI. Seeds 1 to 64 were also run by hand at each pair of periods (commit 09cf16e):

.. list-table::
   :header-rows: 1

   * - WRITEs in a row
     - controller
     - 9 / 10.125 ns
     - 9 / 10 ns
     - 10 / 11.25 ns
     - 10 / 11.111 ns
   * - 6
     - one in 32 cycles
     - 64 of 64 pass
     - 64 of 64 pass
     - 64 of 64 pass
     - 64 of 64 pass
   * - 6
     - early
     - 64 of 64 pass
     - 64 of 64 pass
     - 64 of 64 pass
     - 64 of 64 pass
   * - 7
     - one in 32 cycles
     - 14 of 64 drop 1
     - not run
     - 14 of 64 drop 1
     - not run
   * - 8
     - one in 32 cycles
     - 7 of 7 drop 4
     - 1 of 1 drops 3
     - 7 of 7 drop 4
     - not run

Runs of seven lost no acceptance cycle. Their drop comes from the held word: the seventh WRITE of the second run left ``cmd_fifo`` 30 cycles after the acceptance before it (seed 5 at 9 / 10.125 ns, write 13 popped at 2560 against write 12 taken at 2530), while ``mc_cmd`` stood empty.

Not checked: the margin of the held word is measured over these phases and not derived, and a controller that takes commands early but otherwise keeps to 32-cycle points, for which no rule on the command order holds, was worked only in ``tests/stream/write_lag.py`` and not run in the bench.

Write stream
------------

The ``write_stream`` run fills each of the 16 write slots in turn with 32 WDATA frames and sends its WRITE in the next frame, 48 writes in all, with ``mc_cmd_ready`` and ``mc_wd_ready`` high. Every beat is checked at ``mc_wd``.

::

   $ make -f tests/tests.mk write-stream
   .../write_g111/bench.test=write_stream,seed=1,mem_period_ns=10,period_ns=9.log:FIGURE write_gbps 1.724
   .../write_g100/bench.test=write_stream,seed=1,mem_period_ns=11.111,period_ns=10.log:FIGURE write_gbps 1.551

   $ make -f tests/tests.mk write-stream-bad
   BENCH FAIL write_stream: write 20 (slot 4) beat 7: mc_wd_data 76ec946eee69b90c, expected 76ec946eee69b90d
   BENCH FAIL write_stream: write 20 (slot 4) beat 31: mc_wd_last 0
   PASS write-stream-bad: the flipped word and the missing mc_wd_last both fail the write stream

``signoff run --only design,bench`` on ``signoff/write_stream.toml`` passed both checks (2 runs, no parameter override, no reach inside the design, no DPI and no file write, clocks applied at 9, 10 and 40 ns).

Power of the write stream
-------------------------

``make power-write-stream NUM_THREADS=4 WRITE_STREAM_RUN=<release 1.2 ECO folder>`` ran, for each grade, ``signoff run signoff/write_stream.toml --only power --out build/signoff_write_stream -D run=<folder>`` (and ``write_stream_g100.toml`` into ``build/signoff_write_stream_g100``), then ``scripts/power_groups.tcl`` on that folder's ``final.odb``. The activity counts from the first beat of write 16 to that of write 47. The netlist simulation ended ``BENCH PASS`` with the same throughput at each grade.

::

   PASS  power        5 of 5 items passed, 182 s
           note: activity is counted from 23151.4 to 59981.4 ns of the run's 60961.5
   figures: power_mw=33.157

   PASS  power        5 of 5 items passed, 184 s
           note: activity is counted from 25601.3 to 66523.1 ns of the run's 67615
   figures: power_mw=29.841

At the typical corner, by group. The read workload is the locked bench's ``workload`` run in the sign-off of release 1.2 (run full-12), over its whole run. The locked bench's ``writes`` run read 29.4 mW at 100 MHz on the g20 layout (``make power-writes``), which was not a saturated stream.

.. list-table::
   :header-rows: 1

   * - mW
     - write stream, 111 MHz
     - read workload, 111 MHz
     - write stream, 100 MHz
     - read workload, 100 MHz
   * - clock buffers
     - 17.20
     - 17.20
     - 15.48
     - 15.48
   * - ungated flops
     - 8.16
     - 8.60
     - 7.34
     - 7.75
   * - functional clock gates
     - 3.27
     - 3.41
     - 2.95
     - 3.07
   * - gated flops
     - 1.79
     - 2.40
     - 1.61
     - 2.16
   * - other logic
     - 1.44
     - 2.56
     - 1.30
     - 2.31
   * - SRAMs
     - 1.21
     - 1.96
     - 1.09
     - 1.77
   * - clock controllers
     - 0.09
     - 0.09
     - 0.08
     - 0.08
   * - total
     - 33.16
     - 36.22
     - 29.84
     - 32.62

Sign-off splits the 111 MHz figure as clock 20.49, sequential 10.02, combinational 1.44 and SRAMs 1.21 mW, and the 100 MHz one as 18.44, 9.02, 1.30 and 1.09 mW. Among the gated groups, the ``mem_port`` skid, capture and output gates rise from nearly nothing to 0.55 mW at 111 MHz, and ``u_write_buffer.u_cg_write`` from 0.06 to 0.16 mW, while the north unit's capture, transfer and hold groups and the tracker's beat counts fall to nearly nothing. The write stream draws less than the read workload at both grades.

Not run or not checked
----------------------

- The power figures rest on activity without cell delays, so glitch power is left out, as in every power figure of the project.
- The pacing runs cover 7 phases of the clocks each. The floor itself is derived, and the runs sample it.
- A controller that takes commands unevenly within its 32-cycle rate (other than the early controller of the write rule), stalls ``mc_wd_ready``, or returns reads at its 180-cycle bound was not modelled in these runs. The return order of a read's beats is fixed by the bench.
- The stream bench runs at RTL in CI and on the final netlist only inside the power check. It is not part of the sign-off configurations of either grade, so coverage and mutants do not count it.
