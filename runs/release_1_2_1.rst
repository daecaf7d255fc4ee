Release 1.2.1
=============

Release 1.2.1 is commit ``90ca2ee`` (tag ``v1.2.1``). Its layout is that of
release 1.2, rebuilt from the committed files. What changed is how the
layout is judged and tested: ``scan_en`` is timed in the shift mode with a
1.0 ns settle bound (run record Scan enable in the shift mode), the shift
models carry no ``scan_en`` arc and the views check compares ports clock by
clock (Shift models with scan enable free), the scan check captures on each
clock (Scan capture sequence), and the bench has new directed cases for
further mutant draws (Mutant draws).

The commit was cloned into a folder beside the lock, with ``build`` linked
to an empty folder, and run there with

.. code-block:: text

   make signoff THREADS=3 PNR_THREADS=6
   make handoff THREADS=3 PNR_THREADS=6
   make handoff-check

``make signoff`` took 5,490 s (92 minutes). In its first 13 minutes it rebuilt the 1.0
block, the port isolation ECO and the way-disable ECO, the last one reading
the new shift constraints, and found each equal to its manifest:

.. code-block:: text

   sha256sum --check --strict build/eco/start.sha256            (1.0 manifest)
   build/pnr/final/guadiana_ioc.gds: OK   (.def, .v and .pg.v: OK)
   sha256sum --check --strict build/way_disable/pnr/start.sha256 (1.1 manifest)
   build/eco/final/guadiana_ioc.gds: OK   (.def, .v and .pg.v: OK)
   [INFO FLW-1120] Way disable: 0 hold buffers.
   sha256sum --check --strict build/way_disable/pnr/released.sha256 (1.2 manifest)
   build/way_disable/pnr/final/guadiana_ioc.gds: OK   (.def, .v and .pg.v: OK)

Sign-off then took about 50 minutes, 48 of them in its timing checks. CI
(``.ci/run`` with an empty HOME) passed on the same commit in 834 s while the
release run shared the machine.

Sign-off
--------

Without ``--record``, so the record check compared the run with the rows of
``runs/signoff.csv`` that ``make signoff SIGNOFF_ARGS=--record`` wrote at
``7f43c55`` under the same constraints:

.. code-block:: text

   signoff 1.6d: guadiana_ioc_way_disable (block, asap7)
   PASS  lock, placement, size, grid, structure, coverage, bench, macros,
         crossings, design, equiv, electrical, parasitics, mutants, slack,
         corners, frozen, gatesim, lvs, power, routing, ir, drc, rtl,
         exceptions, clocks, sdc, constrained, goals
   PASS  faults       6 of 6 items passed, 203 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... setup_slack_ns=0.028917 hold_slack_ns=0.008092
     timed_endpoints=68033 exceptions=15 excepted_endpoints=26810
   SIGNOFF PASS guadiana_ioc_way_disable: 31 passed; not applicable: antenna, rebuilt, levels

(The PASS lines are joined here; the log has one line for each check.) The
mutants check passed sign-off's own draw at 30 of 30 and 19 of 20 with the
new bench, its one survivor being number 94, which the equivalence checker
shows equal to the design (run record Mutant draws). The crossing check
passed 11 items with the shift entries.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (run record Release 1.2)
     - 1.2.1
   * - setup slack, func SS
     - +28.9 ps
     - +28.9 ps
   * - setup slack, shift SS
     - +153.7 ps
     - +153.7 ps
   * - hold slack, FF, both modes
     - +8.1 ps
     - +8.1 ps
   * - ``scan_en`` settle slack, SS
     - not timed
     - +500.9 ps (latest arrival 430.1 ps)
   * - timed endpoints, exceptions, excepted endpoints
     - 55,404, 14, 1,552
     - 68,033, 15, 26,810
   * - cell area, power
     - 10,202 um2, 79.2 mW
     - 10,202 um2, 79.2 mW

Project checks
--------------

Every check in ``make signoff`` passed on the way-disable level:

.. code-block:: text

   way-eq-netlist  Verdict: EQUIVALENT (exit 0), the reference netlist against the ECO netlist
   way-eq          Verdict: EQUIVALENT (exit 0), the patched RTL against the ECO netlist
   reset-x-check: PASS
   PASS capture on core_clk: 12571 flops compared, 4297 clocked, 1892 took a new value, 0 mismatches
   PASS capture on reg_clk: 12571 flops compared, 65 clocked, 7 took a new value, 0 mismatches
   scan-check: PASS (17 chains, 12571 flops, 926 shift cycles, capture on core_clk and reg_clk, guadiana_ioc.v)
   SE pins reached: 12571 scan flops and 58 clock gates, 12629 of 12629
   repeaters: 596, nets: 597, depth 2 to 13, largest fanout 64
   settle bound: worst slack +500.89 ps                  (SS; +620.55 TT, +686.84 FF)
   worst slew: 156.88 ps at u_dev_port.dev_rsp_data[281]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R), limit 320 ps
   scan-enable-check: PASS
   slvt-check: PASS (SLVT 3713 of 71149 cells, 5.2%, limit 35%)
   9 passed, 0 failed                       (floorplan check of the ECO DEF)
   stage margins: all 4 checkpoints met     (the 1.0 flow)
   result PASS                              (RC correlation of the 1.0 flow)
   14 passed, 0 failed                      (func models, and again for the shift models)
   abstract-check: PASS (6 passed, 0 failed)
   at the pins        0/5076 in each mode and corner, compared clock by clock
   with the driver    0/5076 in each mode and corner
   PASS shift SS at the pins ports without arcs: scan_en listed; in the model's Liberty no arc of them, 0 wrapper figures over 2 ps
   PASS view timing against sign-off in 797 s

The worst model arcs against sign-off are +1.1 ps at the pins and +0.9 ps
with the driver, on
``dev_rsp_data`` late at SS in both modes, as in 1.2. In every mode and
corner the views check found one input captured by two clocks,
``scan_en``, and the models carry no arc for it.

``make mode-hold`` listed the same ten worst hold endpoints at FF in both
modes, from +8.1 ps (``u_drain_seq.range_vpn[42]`` to
``g_slice[1].u_data_slice.g_writeback[1].buffer_data[111]/SI``) to +11.7 ps,
as in run record Scan enable in the shift mode.

Package
-------

``make handoff`` rebuilt nothing and took 11 s. It built 27 files of
446,292,805 bytes, and ``make handoff-check`` passed in 83 s, with the views
check on the package's own copies:

.. code-block:: text

   handoff_sdc: build/handoff/guadiana_ioc_shift.sdc, 22 commands, 2556 ports constrained
   PASS signoff: SIGNOFF PASS; the report read this DEF and GDS
   PASS sdc_load_shift: OpenROAD read guadiana_ioc_shift.sdc on the package's LEF and guadiana_ioc_shift_slow.lib (exit 0, 0 warnings or errors)
   PASS view timing against sign-off in 63 s

``make handoff-compare HANDOFF_OTHER=`` the package of the 1.2 release run
found 16 of the 27 files identical, among them the GDS, DEF, both netlists
and the abstract. The other eleven differ for these reasons:

.. list-table::
   :header-rows: 1

   * - files
     - why they differ
   * - ``guadiana_ioc.spef``
     - only the date line of sign-off's extraction (line 3)
   * - the six models (``guadiana_ioc_{slow,typ,fast}.lib`` and
       ``guadiana_ioc_shift_{slow,typ,fast}.lib``)
     - a new header line that says the models carry no ``scan_en`` arc. In
       the shift models, the three arcs that moved by up to 3.6 ps on the
       safe side (run record Shift models with scan enable free)
   * - ``guadiana_ioc_func.sdc``
     - the new comment on stuck-at capture
   * - ``guadiana_ioc_shift.sdc``
     - ``scan_en`` free, with its settle bound and no hold check, in place of
       the case analysis
   * - ``signoff/report.json``, ``signoff/summary.txt``
     - the new figures, the shift checks and the sums of the changed bench
       and constraints

The manifest was committed as ``runs/handoff_manifest.tsv`` (kept as
``runs/handoff_manifest_1.2.1.tsv`` since release 1.3), and the 1.2
manifest stays as ``runs/handoff_manifest_1.2.tsv``.

Not run
-------

The mutant draws of ``--seed`` 2, 3 and 4 are probes and not part of the
release run (run record Mutant draws). The gate-level runs of the new bench
cases ran only inside sign-off's gatesim check (24 of 24 items). No second
clean checkout built the package again.
