Release 1.3
===========

Release 1.3 is commit ``d0f4efb`` (tag ``v1.3``): a new layout of the 1.2
function with the SRAM macros and the rarely loaded flops behind clock
gates (run records RTL of release 1.3, Release 1.3 layout flow). It is
released from the layout of the committed flow, which gave SIGNOFF PASS on
its level. It is **not signed off in full**: the flow's RC correlation, one
of the project's own checks, misses on this layout, and after three
attempts it stands in ``signoff/pending`` (run record RC correlation on the
1.3 layout).

The commit was cloned into a folder beside the lock, with ``build`` linked
to an empty folder, and run there with

.. code-block:: text

   make signoff THREADS=3 PNR_THREADS=6
   make handoff THREADS=3 PNR_THREADS=6
   make handoff-check

``make signoff`` took 9,037 s (151 minutes) and exited 0, ``make handoff``
27 s and ``make handoff-check`` passed in 1,086 s. CI (``.ci/run`` with an empty HOME)
passed on the same commit in 1,493 s while the release run shared the
machine.

Rebuild
-------

In its first part ``make signoff`` rebuilt the 1.0 block, the port
isolation ECO and the way-disable ECO, and found each equal to its
manifest:

.. code-block:: text

   sha256sum --check --strict build/eco/start.sha256            (1.0 manifest)
   build/pnr/final/guadiana_ioc.gds: OK   (.def, .v and .pg.v: OK)
   sha256sum --check --strict build/way_disable/pnr/start.sha256 (1.1 manifest)
   build/eco/final/guadiana_ioc.gds: OK   (.def, .v and .pg.v: OK)
   sha256sum --check --strict build/way_disable/pnr/released.sha256 (1.2 manifest)
   build/way_disable/pnr/final/guadiana_ioc.gds: OK   (.def, .v and .pg.v: OK)

It then patched the 1.2 RTL into the 1.3 copy, synthesised it and ran the
1.3 flow. The routed block came out byte for byte as in the record run
(run record Release 1.3 record run) and in this session's working tree:
DEF ``69a5d35ea7fe``, GDS ``6186563a2d82``, netlist ``71523e3a2d54`` (first
12 hex digits of SHA-256).

Sign-off
--------

Without ``--record``, so the record check compared the run with the rows of
``runs/signoff.csv`` that the record run wrote on the same layout:

.. code-block:: text

   signoff 1.6d: guadiana_ioc_low_power (block, asap7)
   PASS  lock, placement, size, structure, grid, coverage, bench, macros,
         design, crossings, equiv, mutants, frozen, parasitics, electrical,
         slack, corners, gatesim, lvs, routing, power, drc, rtl, ir,
         exceptions, clocks, sdc, constrained, goals
   PASS  faults       2 of 2 items passed, 205 s
   PASS  record       19 of 19 items passed, 0 s
   goals: power_mw 59.589 (at most 62), cell_power_mw 8.9108 (at most 10.179),
          die_area_um2 43350, bench 1000 / 5 / 128
   SIGNOFF PASS guadiana_ioc_low_power: 31 passed; not applicable: antenna, rebuilt, levels

(The PASS lines are joined here; the log has one line for each check.) The
clocks check took most of the run, 4,576 s from the start. The faults check
saw both planted gate faults fail the locked bench: the data gate shut in a
merge's second cycle in the workload run, the way 0 tag gate shut in the
drain walk in the hits run.

The mutants check caught 28 of 30 (one more proved equivalent, one set
aside) and 18 of 20 in control logic, above its bars of 85% and 70%. Its
survivors are 15 (a data macro's ``ce_in`` held at 1), 24 (the gate enable
of tag state group 6 held at 1), 94 and 96 (host tracker, as in 1.2). The
record run's draw listed 15, 94 and 96. ``make mutant-proof
MUTANT_DIR=<the run's mutants folder> MUTANT_DRAW=lp_release`` found 15
and 24 each different from the RTL at one compare point only, the macro
pin ``ce_in`` and the gate's enable input:

.. code-block:: text

   DIFFERENT  mutant 15  g_slice[1].u_data_slice.g_group[0].u_bank.u_sram.ce_in  golden/mutant [0, 1]
   DIFFERENT  mutant 24  u_tag_path.g_state_group[6].u_state_gate.u_icg:input   golden/mutant [0, 1]

By our reading of the RTL neither changes an output or a value that the
reference model checks, so no bench case could catch them; no proof at the
block's outputs was run.

Before and after
----------------

The 1.2.1 column is from run record Release 1.2.1 and, for the power
breakdown, run record Power baseline of release 1.2.1 (the same layout).
The 1.3 column is from this run. Power is on the bench's workload run
(5,007 ``core_clk`` cycles), with the specification's fixed macro figures
(4.0 mW a data macro, 1.5 mW a tag macro) included.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2.1
     - 1.3
   * - power on the workload
     - 79.21 mW
     - 59.59 mW (goal at most 62.0)
   * - standard cells (``power_mw - macro_power_mw``)
     - 11.31 mW
     - 8.91 mW, 78.8% (goal at most 10.179, 90%)
   * - clock group
     - 2.576 mW
     - 1.984 mW
   * - sequential group
     - 4.575 mW
     - 2.645 mW
   * - combinational group
     - 4.160 mW
     - 4.282 mW
   * - macro group (Liberty and fixed figures)
     - 67.902 mW
     - 50.678 mW
   * - data macros of group 0 (ways 0 and 1), each
     - 6.496 to 6.500 mW
     - 5.213 to 5.218 mW
   * - data macros of group 1 (ways 2 and 3), each
     - 6.489 mW
     - 4.427 mW
   * - tag macros, ways 0 to 3
     - 3.990 mW each
     - 3.075, 3.077, 2.989, 2.967 mW
   * - setup slack at SS, func; shift
     - +28.9 ps; +153.7 ps
     - +74.3 ps; +245.3 ps
   * - hold slack at FF, func; shift
     - +8.1 ps; +8.1 ps
     - +9.1 ps; +9.1 ps
   * - cells synthesised; placed instances
     - 51,020; 71,149
     - 51,882; 72,797
   * - SLVT share of instances
     - 5.2%
     - 10.3%
   * - utilisation
     - 55.5%
     - 55.7%
   * - static IR drop, VDD; VSS
     - 1.10%; 1.21%
     - 0.81%; 0.82%
   * - setup margin by stage (80, 50, 25, 0 ps)
     - +115.8, +56.9, +39.9, +46.8 ps (1.0 flow)
     - +108.7, +51.6, +45.7, +69.5 ps
   * - global route against extraction (95% within 5%, WNS within 15 ps)
     - 99.4%, 12.7 ps apart (1.0 flow)
     - 96.1%, 24.3 ps apart: **missed**, pending
   * - ``scan_en`` settle slack at SS; repeaters
     - +500.9 ps; 596
     - +544.8 ps; 874 (126 clock gates on the tree)

The layout picture of 1.3 is ``doc/layout.png``, drawn from the DEF that
this run rebuilt byte for byte.

Project checks
--------------

``make signoff`` ran the own checks after sign-off. All passed but the RC
correlation, which missed as listed, so the own checks ended open:

.. code-block:: text

   lp-eq-rtl       Verdict: EQUIVALENT (exit 0), the 1.3 netlist against the 1.2 RTL, clock gates as enables
   lp-eq-final     Verdict: EQUIVALENT (exit 0), the routed netlist against the 1.3 RTL
   reset-x-check: PASS
   PASS capture on core_clk: 12571 flops compared, 4452 clocked, 2059 took a new value, 0 mismatches
   PASS capture on reg_clk: 12571 flops compared, 65 clocked, 24 took a new value, 0 mismatches
   scan-check: PASS (17 chains, 12571 flops, 921 shift cycles, capture on core_clk and reg_clk, guadiana_ioc.v)
   SE pins reached: 12571 scan flops and 126 clock gates, 12697 of 12697
   repeaters: 874, nets: 875, depth 3 to 14, largest fanout 56
   settle bound: worst slack +544.76 ps        (SS; +659.62 TT, +722.21 FF)
   worst slew: 152.45 ps at u_dev_port.g_entry[0].data_q[450]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R), limit 320 ps
   scan-enable-check: PASS
   slvt-check: PASS (SLVT 7513 of 72797 cells, 10.3%, limit 35%)
   PASS m7_reservation: 1340 of 3984 tracks (33.6%) in 67 stripes from the settings, 0 of 39936 M7 signal wires and vias inside, 0 grid shapes inside
   PASS macro_clock_drivers: 12 SRAM clock pins, each the one load of its gate (12 ICGx8DC_ASAP7_75t_R), gates on core_clk
   10 passed, 0 failed                       (layout check, on the tree's DEF and again on the routed DEF)
   stage margins: all 4 checkpoints met
   within 5% 961 (96.1%, at least 95% needed)
   wns extracted 69.6 ps, estimated 45.3 ps, difference -24.3 ps (at most 15 ps)
   result FAIL
   lp-own-checks: lp-rc-correlate failed, pending: the flow's RC correlation on the 1.3 layout: ...
   abstract-check: PASS (6 passed, 0 failed)
   14 passed, 0 failed                       (func models, and again for the shift models)
   at the pins        0/5076 in each mode and corner, compared clock by clock
   with the driver    0/5076 in each mode and corner
   PASS view timing against sign-off in 1045 s
   lp-own-checks: OPEN, every failure is pending: lp-rc-correlate

The worst model arcs against sign-off are +1.8 ps at the pins and +1.7 ps
with the driver, both on ``dev_rsp_data`` late at SS. ``make mode-hold``
listed the same ten worst hold endpoints at FF in both modes, from +9.1 ps
(``dev_req_data[464]`` to ``u_dev_port.g_entry[3].data_q[464]``) to
+11.0 ps.

The abstract's 2,558 pin definitions (2,556 signal pins and the two supply
pins) were compared with those of the 1.2 abstract, which the same run
rebuilt, by a short script outside the checks that took each ``PIN``
block of both LEF files as text: all 2,558 are the same, and both give
``SIZE 255 BY 170``.

Package
-------

``make handoff`` rebuilt nothing and built 27 files of 463,972,302 bytes.
``make handoff-check`` passed, with the views check on the package's own
copies:

.. code-block:: text

   PASS files: 27 of 27 listed files match their size and sha256; 0 missing, 0 empty, 0 differ
   PASS signoff: SIGNOFF PASS; the report read this DEF and GDS
   PASS sdc_load_func: OpenROAD read guadiana_ioc_func.sdc on the package's LEF and guadiana_ioc_slow.lib (exit 0, 0 warnings or errors)
   PASS sdc_load_shift: OpenROAD read guadiana_ioc_shift.sdc on the package's LEF and guadiana_ioc_shift_slow.lib (exit 0, 0 warnings or errors)
   handoff-check: PASS (8 passed, 0 failed)
   abstract-check: PASS (6 passed, 0 failed)
   PASS view timing against sign-off

Against the 1.2.1 manifest, by the sums in both manifests, 11 of the 27
files are the same: both SDC files, the four cell lists, ``tech.mk``,
``tech.tcl``, ``make_tech.py``, the RC table and the chip script. The GDS,
DEF, both netlists, the abstract (its obstructions), the SPEF, the six
models, the stage margins and correlation records (now the 1.3 flow's own)
and sign-off's report and summary differ. The manifest is committed as
``runs/handoff_manifest.tsv``, and the 1.2.1 manifest is kept as
``runs/handoff_manifest_1.2.1.tsv``.

Not run
-------

No second clean checkout built the package again. The mutant draws of
other seeds were not run on the 1.3 RTL. The layout of the third
correlation attempt was not signed off.
