Whole sign-off after the second review
======================================

This run took commit ``c881134`` (the RTL of the second review's fixes,
the registered P2 views, the absolute-error RC table) from a fresh ``git
archive`` through ``make signoff SIGNOFF_ARGS=--record THREADS=3
PNR_THREADS=6``, on a machine with no other heavy runs. It took 48 minutes,
of which the flow from RTL to GDS and the hand-off views took about 7 and
sign-off's timing audit 39. The export lies outside the project folder, so
the lock had nothing to compare.

.. code-block:: text

   PASS  placement, size, structure, grid, bench, design, macros, crossings,
         coverage, equiv, electrical, parasitics, slack, corners, lvs,
         gatesim, routing, rtl, power, drc, mutants, ir, clocks, exceptions,
         constrained, sdc, goals
   N/A   lock, frozen, antenna, rebuilt, levels, faults,
         record (16 figures written to runs/signoff.csv)
   SIGNOFF PASS guadiana_ioc: 27 passed

Every project check in ``make signoff`` passed on the same layout:

.. code-block:: text

   RESET_X PASS
   scan-check: PASS (17 chains, 12567 flops, 922 shift cycles, guadiana_ioc.v)
   slvt-check: PASS (SLVT 3715 of 70411 cells, 5.3%, limit 35%)
   9 passed, 0 failed                       (floorplan check)
   stage margins: all 4 checkpoints met
   within 5% 994 (99.4%, at least 95% needed)
   wns extracted 52.2 ps, estimated 39.4 ps, difference -12.7 ps (at most 15 ps)
   12 passed, 0 failed                      (views check)

.. list-table::
   :header-rows: 1

   * - figure
     - ``9c80e7f``
     - ``c881134``
   * - synthesised cells (sign-off's count, buffers and ties aside)
     - 50,444
     - 50,300 (50,180)
   * - setup slack, func SS / shift SS
     - +67.6 / +213.9 ps
     - +52.2 / +245.1 ps
   * - hold slack, FF
     - +7.7 ps
     - +7.6 ps
   * - stage margins (placement, clock tree, global route, routed)
     - +66.9 (miss), +52.7, +45.3, +53.5 ps
     - +115.8, +56.9, +39.9, +46.8 ps
   * - global route against extraction
     - 98.6%, 16.8 ps apart (miss)
     - 99.4%, 12.7 ps apart
   * - clock port skew at SS, clock slew at TT
     - 18.3 ps, 31.4 ps
     - 28.8 ps, 30.7 ps
   * - power (workload, TT)
     - 79.3 mW
     - 79.1 mW
   * - static IR drop, VDD / VSS
     - 0.99%
     - 1.10% / 1.22%
   * - routed wire length
     - 891,729 um
     - 966,904 um
   * - SLVT share
     - 15.2%
     - 5.3%

The worst setup path at SS now runs inside the event counters of the
register block (``u_csr_block.event_count[97]`` to ``[127]``), and the worst
hold at FF from ``host_rsp_data[104]`` into a fill buffer. The P2 decision no
longer sets the clock: after placement every endpoint has at least 80 ps.
The preview run of ``7df5348`` before it (relative-error RC table, RTL
without the guard slot and the P2 views) failed for three reasons that
this run no longer has: sign-off's timing audit ran past its 60 minutes
while other runs shared the cores (patience is now 5), the correlation read
94.7% within 5%, and the recorded figures of ``9c80e7f`` were out of date.

What this run did not check: the SRAM timing and drop rest on typical-only
views and stated macro power, so those figures are estimates. The bench's
spaced pseudo-LRU sweep (commit ``2172307``) came after this run, and its
mutant figures are in the record Bench coverage and mutants.

Confirming run
--------------

Commit ``e1f3490`` (this record, the recorded figures, and the spaced
pseudo-LRU sweep of the bench) went through the same ``make signoff`` from a
fresh export, without ``--record``, in 50 minutes. Synthesis and the flow
rebuilt the same layout: every figure equalled the one recorded here, the
record check passed, and so did every project check.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS guadiana_ioc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   stage margins: all 4 checkpoints met
   within 5% 994 (99.4%, at least 95% needed)
   12 passed, 0 failed                      (views check)
