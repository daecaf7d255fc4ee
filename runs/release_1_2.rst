Release 1.2
===========

Release 1.2 is commit ``8837eed`` (tag ``v1.2``). Its layout is the routed
block of release 1.1 with the way-disable ECO on it (run record Way disable
ECO): the WAY_DISABLE register by the register block and masks in front of the
victim choice, 60 cells added and seven inverters taken out, no cell of 1.1
moved and only the changed nets routed again. The RTL, reference model and
bench of 1.2 are patches in ``eco/way_disable/`` on the frozen sources.

The commit was cloned into a folder beside the lock, with ``build`` linked
to an empty folder, and run there with

.. code-block:: text

   make signoff THREADS=3 PNR_THREADS=6
   make handoff THREADS=3 PNR_THREADS=6
   make handoff-check

``make signoff`` took 5,110 s (85 minutes), with CI of the same commit
sharing the machine for 13 of them. It rebuilt the 1.0 block and found its
DEF, GDS and both netlists equal to the 1.0 manifest, ran the port isolation
ECO and found its layout files equal to the 1.1 manifest, ran the
way-disable ECO, the abstract and the reference synthesis, and signed off the
new level. Sign-off took about 56 minutes, 53 of them in its timing checks.
``make handoff`` rebuilt nothing and took 8 s, and ``make handoff-check``
took 55 s. CI (``.ci/run`` with an empty HOME) passed on the same commit in
804 s.

The layout equals that of the working-tree run in run record Way disable
ECO: the DEF, GDS and both netlists have the same sums (DEF
``203b3a32...9d179277``, GDS ``9e240c3f...``).

Sign-off
--------

Without ``--record``, so the record check compared the run with the
committed ``runs/signoff.csv``:

.. code-block:: text

   signoff 1.6d: guadiana_ioc_way_disable (block, asap7)
   PASS  lock, placement, size, structure, grid, bench, coverage, macros,
         crossings, design, equiv, frozen, parasitics, electrical, slack,
         corners, lvs, gatesim, routing, rtl, power, mutants, drc, ir,
         exceptions, clocks, constrained, sdc, goals
   PASS  faults       6 of 6 items passed, 186 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_hit_lines_per_kcycle=1000 bench_load_hit_cycles=5
     bench_drain_walk_cycles=128 synth_cells=51020 die_area_um2=43350
     core_area_um2=41538 cell_area_um2=10202 power_mw=79.212
     setup_slack_ns=0.028917 hold_slack_ns=0.008092
   SIGNOFF PASS guadiana_ioc_way_disable: 31 passed; not applicable: antenna, rebuilt, levels

(The PASS lines are joined here; the log has one line for each check.)

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (run record Release 1.1)
     - 1.2
   * - setup slack, func SS
     - +24.2 ps
     - +28.9 ps
   * - hold slack, FF
     - +8.1 ps
     - +8.1 ps
   * - cells of ``files.synth``
     - 50,300
     - 51,020 (the reference netlist)
   * - cell area
     - 10,196 um2
     - 10,202 um2
   * - power
     - 79.2 mW
     - 79.2 mW
   * - static drop, VDD and VSS
     - 1.10% and 1.21%
     - 1.10% and 1.21%
   * - frozen: cells added, removed, moved, resized; nets rerouted
     - 685, 0, 0, 0; 1,370 (against 1.0)
     - 60, 7, 0, 0; 107 (against 1.1)

The worst setup path is the one of 1.1, ``dev_req_vpn[27]`` through its
port buffer into ``u_dev_port.g_entry[0].arrived_stale_q``, and it came out
4.7 ps better although none of its cells changed and its setup time in the
slow model is 280.07 ps in both releases. The port budgets follow the clock
tree: the input delay is launched from the register whose arrival stands for
the ``core_clk`` mean. That mean at SS moved by 0.05 ps, and the register
taken is now ``u_xlat_table.entry_count[8]`` instead of
``u_xlat_table.g_entry[21].pasid_q[9]``, whose late arrival is 4.73 ps
earlier (339.02 against 343.75 ps), which is the gain. Input setup margins
of the core ports grew by 3.6 to 5.5 ps and output setup margins shrank by
2.5 to 5.9 ps (Guadiana-IOC integration notes, Port timing). What moved the
mean by 0.05 ps, presumably the four new sinks of one leaf, was not traced. Sign-off's own equivalence (the final netlist against
the reference netlist) and its RTL check passed, as did the faults check on
the six planted faults of the new logic.

Project checks
--------------

Every check in ``make signoff`` passed on the way-disable level:

.. code-block:: text

   way-eq-netlist  Verdict: EQUIVALENT (exit 0), the reference netlist against the ECO netlist
   way-eq          Verdict: EQUIVALENT (exit 0), the patched RTL against the ECO netlist
   reset-x-check: PASS
   scan-check: PASS (17 chains, 12571 flops, 926 shift cycles, guadiana_ioc.v)
   slvt-check: PASS (SLVT 3713 of 71149 cells, 5.2%, limit 35%)
   PASS scan: 17 chains of 768/798/782/781/781/782/781/782/781/781/782/781/781/782/781/782/65 flops
   9 passed, 0 failed                       (floorplan check of the ECO DEF)
   stage margins: all 4 checkpoints met     (the 1.0 flow)
   result PASS                              (RC correlation of the 1.0 flow)
   abstract-check: PASS (6 passed, 0 failed)
   at the pins        0/5076 in each mode and corner
   with the driver    0/5076 in each mode and corner
   PASS view timing against sign-off in 653 s

The worst model arcs against sign-off are +1.14 ps at the pins and +0.93 ps
with the driver, both on ``dev_rsp_data[501]`` late at SS, as in 1.1.

Package
-------

``make handoff`` built 27 files of 446,288,307 bytes from the way-disable
level, and ``make handoff-check`` passed all eight items, with the views
check on the package's own copies:

.. code-block:: text

   PASS signoff: SIGNOFF PASS; the report read this DEF and GDS
   handoff-check: PASS (8 passed, 0 failed)
   PASS view timing against sign-off in 38 s

The manifest was committed as ``runs/handoff_manifest.tsv`` and is kept as
``runs/handoff_manifest_1.2.tsv`` from release 1.2.1 on, with the 1.1
manifest kept as ``runs/handoff_manifest_1.1.tsv``.
