Release 1.3.3
=============

Release 1.3.3 is commit ``d65dcc3`` (tag ``v1.3.3``). It has the RTL of
1.3.2 and a new layout by the 1.3 flow with two changes:

- the placement constraints give the clock pins of the six clock gates that
  input ports enable the latency that the tree gives them against the
  register mean, so placement and its repair shorten their enables, and the
  tree step takes that latency off again (run record Release 1.3.3:
  placement latency of the clock gates that input ports enable);
- the 1.3 flow estimates wires with a table of its own,
  ``eco/low_power/fitted_rc.tcl``, fitted on its layout with each net's
  error divided by the square root of its extracted value, in place of the
  1.0 table (run record RC correlation of the 1.3 flow).

The 1.3.2 layout missed the checkpoint after the clock tree (+36.7 ps
against 50 ps). A first candidate with the first change alone, ``1eaab97``,
met every checkpoint and sign-off, but its RC correlation failed (27.5 ps
apart); the second change mends that.

The commit was cloned into a folder beside the lock, with ``build`` linked
to an empty folder, and run there with

.. code-block:: text

   make way-final-check lp-pnr-views THREADS=3 PNR_THREADS=6
   make signoff SIGNOFF_ARGS=--record THREADS=3 PNR_THREADS=6
   make handoff THREADS=3 PNR_THREADS=6
   make handoff-check

The first command took 531 s and ``make signoff`` 3,931 s, both exit 0. CI
(``.ci/run`` with an empty HOME) passed on the same commit in 666 s beside
them.

Rebuild
-------

``make way-final-check`` rebuilt the 1.0 block, the port isolation ECO and
the way-disable ECO, and found each equal to its manifest:

.. code-block:: text

   build/pnr/final/guadiana_ioc.gds: OK
   build/eco/final/guadiana_ioc.gds: OK
   build/way_disable/pnr/final/guadiana_ioc.gds: OK

It then patched the RTL, synthesised it (50,060 cells, as in 1.3.2) and ran
the 1.3 flow. The routed block came out byte for byte as in the working
checkout's run of ``ba49a40`` into ``build/lp_a4``: ``6_final.def``
``2c6d0bd96e5f``, and after the ECO round DEF ``af4cd57c44e7``, GDS
``1137f049c304``, netlist ``867888eb9d29`` (first 12 hex digits of
SHA-256).

Sign-off
--------

With ``--record``, because the new layout moved recorded figures past the
record check's 2% (setup slack +53.8 to +63.6 ps, hold +9.3 to +4.4 ps). The
run wrote the 17 figures into ``runs/signoff.csv``:

.. code-block:: text

   signoff 1.6d: guadiana_ioc_low_power (block, asap7)
   PASS  lock, placement, size, grid, structure, bench, macros, crossings,
         equiv, design, parasitics, electrical, frozen, coverage, slack,
         corners, mutants, lvs, gatesim, power, routing, drc, rtl, ir,
         exceptions, clocks, sdc, constrained, goals
   PASS  faults       6 of 6 items passed, 113 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS guadiana_ioc_low_power: 30 passed; not applicable: antenna, rebuilt, levels, record

(The PASS lines are joined here.) The mutants check caught 29 of 30 (two
more proved equivalent, one set aside) and 18 of 20 in control logic, with
survivors 15 (a data macro's ``ce_in`` held at 1), 94 and 96 (host
tracker) as in 1.3.2. Coverage reached all 952 lines and 489 of 490
branches; the branch missed is still the wrap in the turn give-back
(``drain_seq``).

Before and after
----------------

The 1.3.2 column is from run record Release 1.3.2. Power is on the bench's
workload run, with the specification's fixed macro figures included.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3.2
     - 1.3.3
   * - power on the workload
     - 59.88 mW
     - 60.01 mW (goal at most 62.0)
   * - standard cells (``power_mw - macro_power_mw``)
     - 9.20 mW
     - 9.33 mW (goal at most 10.179)
   * - clock, sequential, combinational, macro groups
     - 2.04, 2.64, 4.53, 50.68 mW
     - 2.16, 2.64, 4.53, 50.68 mW
   * - setup slack at SS, func; shift
     - +53.8 ps; +235.6 ps
     - +63.6 ps; +269.0 ps
   * - worst setup path at SS
     - ``host_snp_rsp_ready`` to an event counter's upper bits
     - a tag SRAM read (way 1) to ``u_dev_port.issued[1]``
   * - hold slack at FF, both modes
     - +9.3 ps
     - +4.4 ps (``host_rsp_data[150]`` to its fill-buffer 1 flop)
   * - cells synthesised; placed instances
     - 50,060; 76,630
     - 50,060; 75,369
   * - wire length
     - 962,514 µm
     - 963,406 µm
   * - SLVT share of instances
     - 4.4% (3,343)
     - 9.4% (7,096)
   * - utilisation after routing
     - 56.6%
     - 56.3%
   * - static IR drop, VDD; VSS
     - 0.75%; 0.74%
     - 0.75%; 0.74%
   * - setup margin by stage (80, 50, 25, 0 ps)
     - +120.7, +36.7, +48.0, +48.4 ps (clock tree missed)
     - +106.7, +55.9, +57.3, +58.2 ps
   * - global route against extraction (95% within 5%, WNS within 15 ps)
     - 98.9%, 11.6 ps apart (1.0 table)
     - 99.1%, 8.8 ps apart (1.3 table)
   * - ``scan_en`` settle slack at SS; repeaters
     - +502.7 ps; 745
     - +570.9 ps; 625
   * - model arcs optimistic by more than 2 ps; worst at the pins, with
       the driver
     - 0 of 5,076; +0.67 ps, +1.06 ps
     - 0 of 5,076; +0.72 ps, +0.93 ps

The SLVT share doubled: the flow's repairs now see the input-enabled gate
enables from placement on, and the 1.3 table prices wires differently, so
the repairs changed other cells as well. Where the extra SLVT cells went was
not looked into. Hold at FF fell by 4.9 ps on an input into a fill-buffer
flop, and still meets sign-off's 0 ps.

Project checks
--------------

``make signoff`` ran the own checks after sign-off, and all passed
(``lp-own-checks: PASS``), with ``signoff/pending`` empty:

.. code-block:: text

   lp-eq-rtl       Verdict: EQUIVALENT (exit 0), the netlist against the 1.2 RTL with the repairs, clock gates as enables
   lp-eq-final     Verdict: EQUIVALENT (exit 0), the routed netlist against the RTL
   reset-x-check: PASS
   PASS capture on core_clk: 12572 flops compared, 3364 clocked, 1580 took a new value, 0 mismatches
   PASS capture on reg_clk: 12572 flops compared, 65 clocked, 2 took a new value, 0 mismatches
   scan-check: PASS (17 chains, 12572 flops, 924 shift cycles, capture on core_clk and reg_clk, guadiana_ioc.v)
   SE pins reached: 12572 scan flops and 126 clock gates, 12698 of 12698
   settle bound: worst slack +570.91 ps        (SS; +689.90 TT, +756.02 FF)
   slvt-check: PASS (SLVT 7096 of 75369 cells, 9.4%, limit 35%)
   PASS macro_clock_drivers: 12 SRAM clock pins, each the one load of its gate (12 ICGx8DC_ASAP7_75t_R), gates on core_clk
   10 passed, 0 failed                       (layout check, on the tree's DEF and again on the routed DEF)
   stage margins: all 4 checkpoints met
   within 5% 991 (99.1%, at least 95% needed)
   wns extracted 63.3 ps, estimated 54.5 ps, difference -8.8 ps (at most 15 ps)
   result PASS
   abstract-check: PASS (6 passed, 0 failed)
   at the pins        0/5076 in each mode and corner
   with the driver    0/5076 in each mode and corner
   PASS view timing against sign-off in 577 s
   lp-own-checks: PASS

The stage margins (runs/low_power_stage_margins, written by this run):

.. list-table::
   :header-rows: 1

   * - checkpoint
     - margin
     - setup WNS
     - worst endpoint
   * - after placement
     - 80 ps
     - +106.7 ps
     - the fill-buffer 0 gate enable
   * - after clock tree
     - 50 ps
     - +55.9 ps
     - a data SRAM's write data (the fill-buffer gates +77.4 and +66.9 ps)
   * - after global route
     - 25 ps
     - +57.3 ps
     -
   * - after detailed route
     - 0 ps
     - +58.2 ps
     -

The same check on the 1.3.2 reports (``make lp-stage-margins`` in a
checkout that holds the 1.3.2 build) fails, with exit 2, on "MISS after
clock tree: WNS +36.7 ps against a margin of 50 ps". The gate figures after
placement and the tree are read as run record Release 1.3.3: placement
latency of the clock gates that input ports enable describes.

Hand-off
--------

The package takes the stage margin and RC correlation records from the
repository, and at ``d65dcc3`` those still held the 1.3.2 figures. So the
sign-off figures, these records and the stage margins file of the run were
committed first (``93a749e``, records and documents only), the release
checkout was brought to it, and ``make handoff`` (14 s) and ``make
handoff-check`` (666 s) ran there on the same build:

.. code-block:: text

   handoff_manifest: 27 files, 455,324,728 bytes in build/handoff; commit 93a749e (clean); sign-off included: SIGNOFF PASS, report read this package's DEF and GDS
   PASS files: 27 of 27 listed files match their size and sha256; 0 missing, 0 empty, 0 differ
   PASS unlisted: 0 package files not in the manifest
   PASS kinds: 21 of 21 required kinds listed
   PASS signoff: SIGNOFF PASS; the report read this DEF and GDS
   handoff-check: PASS (8 passed, 0 failed)

The manifest is runs/handoff_manifest.tsv, and the 1.3.2 manifest is kept
as runs/handoff_manifest_1.3.2.tsv. Against 1.3.2 the package differs in 17
of its 27 files: the GDS, DEF, both netlists, the abstract, the SPEF, the
six models, the RC table (now the 1.3 flow's own), the two flow records and
sign-off's report and summary. Both SDC files, the cell lists, the
technology set-up and the trial chip's script are unchanged. CI passed on
``93a749e`` in 618 s beside the hand-off check.

Record check
------------

The record check compared no figure in the release run, since
``--record`` wrote them. After the figures and the manifest were committed
(``0c86681``), the release checkout was brought to that commit and a second
whole ``make signoff`` ran there on the same build, which no input of it
had changed:

.. code-block:: text

   PASS  faults       6 of 6 items passed, 150 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS guadiana_ioc_low_power: 31 passed; not applicable: antenna, rebuilt, levels
   stage margins: all 4 checkpoints met
   within 5% 991 (99.1%, at least 95% needed)
   result PASS
   lp-own-checks: PASS

It took 3,995 s and ended with exit 0.

What was not run
----------------

No second clean checkout built the package again. The 1.0, 1.1 and 1.2 levels keep the
faults of 1.3, since their RTL is frozen and they are rebuilt against their
manifests.
