Sign-off after the ECO
======================

Run full-eco judged the ECO database of commit 3506e73 (setup repair and delay cells before the 28 Gray synchronizer first stages). Every check that had finished when this was written passed: lock, design, size, structure, antenna, placement, bench, equivalence, grid, crossings, coverage, macros, parasitics, electrical, corners, gate-level simulation, mutants, power, routing, RTL match, IR drop and LVS. One timing item was left:

::

   fail hold/shift/fast_1p32V_m40C: -0.012352 ns, scan_in[1] to u_north.capture[87]/SCD; 1 of 11633 endpoints miss

The setup miss of full-1 was gone. The remaining path runs from a scan input to the head of its chain, which placement put beside the pin, with the tester's input delay of zero at the fast corner. The ECO therefore puts a delay cell at each of the 8 chain heads as well. On that database (run eco-3), sign-off's timing in every mode and corner gave:

::

   figures: period_ns=10 setup_slack_ns=0.33593 hold_slack_ns=0.04071

Run full-eco3 is the whole sign-off run of eco-3, made with ``--record`` at commit b5da640. Every check passed (29), including DRC in 1,689 s and LVS. Its verdict line was SIGNOFF FAIL because the pending list it read still had a ``record`` row, under which nothing failed once the run wrote runs/signoff.csv:

::

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row chain_router:record: remove the row
   SIGNOFF FAIL chain_router (not signed off): 29 passed; failed: record

The row is removed and runs/signoff.csv (written by sign-off) is committed. A run on that commit has not been made.
