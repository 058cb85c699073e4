Release 1.1
===========

Run full-10 is the release run of 1.1. Commit c18f5a1 was cloned into a clean checkout, and ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release`` ran from an empty build folder: synthesis to GDS, the ECO and its sizing session, the hand-off views, then the ``signoff`` run beside the project's own checks, and the power by group.

Cause
-----

The candidate run g16 failed sign-off's electrical check on two buffers that the ECO had inserted. ``fanout19596`` (``sg13g2_buf_1``) drove a 1.4 mm net of ``rb_rd_addr[7]`` to four placement buffers and four diodes with 376.8 fF at the slow corner, and ``wire19586`` drove 305.5 fF, against 300 fF. The ECO repairs slew and capacitance on sign-off's extraction of the routed database, but a net that the repair creates has no extracted parasitics, so the repair judged the new buffers by their pins alone.

Fix
---

- A second ECO session, ``flow/eco_size.tcl``, reads the ECO database with the ECO's own extraction, swaps every driver over its capacitance limit for the next larger cell of its family, and repeats until none is over. The net itself is not changed, so its extracted load still holds. The wires of every swapped or moved cell's nets are taken off, those nets are routed again, the database is written, and a new extraction must show no pin over.
- The sizing runs in a session of its own because ``extract_parasitics`` drops the router's patches from every wire. In g19, which sized inside the ECO's session after an extraction, sign-off's routing check found 9,705 Min_Area markers on Metal2 to Metal4.
- Running ``repair_design`` again on the extraction (g18) put another ``sg13g2_buf_1`` on the same net, which was 370 fF once routed. In that session a second extraction also read 1.27 times the first at the slow corner, because ``adjust_rc`` scales by the ratio to its last factor.
- In g20 the session swapped ``fanout19596`` and ``wire19586`` for ``sg13g2_buf_2``. Legalisation moved no other cell, and four nets were routed again.

Results
-------

The build took 107 minutes on 8 threads, of which the ``signoff`` run took about 40 (DRC 1272 s, LVS 1214 s). Every stage repeated g20: the routed DEF, placement and synthesis equal g20's build, the sizing session swapped the same two drivers, and the eight rebuilt views equal the committed ones byte for byte.

::

   capacitance on the ECO's extraction: 2 pins over
   upsized fanout19596 from sg13g2_buf_1 to sg13g2_buf_2
   upsized wire19586 from sg13g2_buf_1 to sg13g2_buf_2
   capacitance after sizing and routing: no pin over

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  electrical   28 of 28 items passed, 140 s
   PASS  gatesim      24 of 24 items passed, 702 s
   PASS  power        4 of 4 items passed, 754 s
   PASS  lvs          11 of 11 items passed, 1214 s
   PASS  drc          3 of 3 items passed, 1272 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       10 of 10 items passed, 669 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS chain_router: 32 passed; not applicable: frozen, levels      (--release, nothing pending)

   PASS ctl-gls: slow_1p08V_125C, 15 offsets of the scan_en fall, two pulses per capture at root and leaf, no short phase
   PASS ctl-gls: fast_1p32V_m40C, 15 offsets of the scan_en fall, two pulses per capture at root and leaf, no short phase
   PASS ctl-gls-bad: the late output rise and the late mux select both fail the bench
   PASS xsim: no control output X or Z in 332 clk_frm and 299 clk_mem cycles, no gate pin X or Z at 287 gates
   PASS gate_cones: the enables of 1836 functional clock gates start at none of u_tracker.tag_frame* u_tracker.tag_due* u_north.nf_target*
   PASS scan-shift: 5715 flops in 8 chains match the report and shift
   PASS scan-shift-bad: all three broken netlists fail
   PASS antenna-strict: no marker
   PASS views-bad: the renamed port, the raised delay and the pin on another layer each fail the views checks

Electrical now reads 299.3 fF at the port buffer ``input16932`` as its worst capacitance, and ``fanout19596`` drives its 377 fF as an ``sg13g2_buf_2`` (600 fF allowed). The other figures moved by less than the recording step against g16:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (full-9)
     - g16
     - 1.1 (full-10)
   * - power on the workload, typical corner (mW)
     - 51.7
     - 32.594
     - 32.594
   * - cell area (um2)
     - 699,526
     - 685,947
     - 685,950
   * - worst setup / hold (ns)
     - +0.683 / +0.020
     - +0.520 / +0.022
     - +0.520 / +0.022
   * - worst capacitance (fF, 300 allowed)
     - within
     - 376.8
     - 299.3
   * - insertion clk_frm / clk_mem, func (ns)
     - 2.389 / 2.203
     - 2.391 / 2.309
     - 2.391 / 2.309
   * - clock slew at register pins, typical (ps)
     - within
     - 132
     - 132
   * - IR drop
     - 0.112%
     - 0.085%
     - 0.085%

Power by group (``make power-groups``) is that of g16 to the third decimal: ungated flops 7.633 mW, gated flops 2.185, gate cells 3.205, clock buffers 15.401, other logic 2.314, SRAMs 1.772.

Failed and not checked
----------------------

- Nothing failed. Sign-off notes that the kit's extra DRC rules are not run for a release of over 10,000 cells, that density is not checked, and that the SRAMs are black boxes to DRC and LVS.
- The release run ran the gate-level controller bench of c18f5a1, which probes root and ungated leaf only. The bench with the gated probes (review row N4) came later and ran on this run's database afterwards (below).
- The worst capacitance is 0.7 fF under the limit at a port buffer that the sizing session did not touch, since the session works to the limit without a margin and the flow's extraction read that net below it.

Gated probes on the release database
------------------------------------

After the release, ``make -f tests/tests.mk ctl-gls ctl-gls-bad`` with the gated probes ran on full-10's ECO database and sign-off's parasitics of it. Both corners passed for all 15 offsets of the ``scan_en`` fall:

.. list-table::
   :header-rows: 1

   * - probe
     - slow, shortest high / low (ns)
     - fast, shortest high / low (ns)
   * - clk_frm root
     - 5.007 / 4.993
     - 5.008 / 4.992
   * - clk_frm leaf (ungated)
     - 5.073 / 4.927
     - 5.023 / 4.977
   * - clk_frm gated
     - 5.002 / 4.998
     - 5.026 / 4.974
   * - clk_mem root
     - 5.544 / 5.567
     - 5.554 / 5.557
   * - clk_mem leaf (ungated)
     - 5.611 / 5.500
     - 5.581 / 5.530
   * - clk_mem gated
     - 5.553 / 5.558
     - 5.553 / 5.558

The gated probes read 2.276 / 2.205 ns from the clock port at the slow corner against 2.277 / 2.199 ns timed, and 1.022 / 0.980 ns against 1.034 / 0.986 ns at the fast corner.

``ctl-gls-bad`` passed as well: ``PASS ctl-gls-bad: the late output rise, the late mux select, the late gate rise and the late test enable all fail the bench``.
