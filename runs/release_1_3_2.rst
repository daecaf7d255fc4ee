Release 1.3.2
=============

Release 1.3.2 is commit ``8c2b45a`` (tag ``v1.3.2``). It is release 1.3.1
with one more RTL repair and a new layout by the unchanged 1.3 flow.

In 1.3.1 a request that found no free translation entry asked for a
reallocation and was held until a tracker release or a drain's end, and the
reallocation was dropped only when a device op took an entry. When a snoop
freed an entry just after the request's decision, nothing could take it
before the quiesce blocked device issue, so the walk still drained a live
page and held every device request for about 140 edges. The quiesce now
drops a reallocation whose walk has not started once the table has a free
entry, also in the cycle that would start the walk, gives the victim's turn
back and wakes the held requests. The change is
``eco/low_power/free_entry.patch``, applied after ``repairs.patch``, and the
gating proof's reference takes it too. Case ``freed_entry`` (run
``repairs``) fails on 1.3.1 and passes on 1.3.2 at 30 and at 16 entries,
and sign-off's faults check gains ``free_entry_ignored`` (run record
Release 1.3.2: a reallocation dropped once an entry is free).

The commit was cloned into a folder beside the lock, with ``build`` linked
to an empty folder, and run there with

.. code-block:: text

   make way-final-check lp-pnr-views THREADS=3 PNR_THREADS=6
   make signoff SIGNOFF_ARGS=--record THREADS=3 PNR_THREADS=6
   make handoff THREADS=3 PNR_THREADS=6
   make handoff-check

The first command took 518 s and ``make signoff`` 3,469 s, both exit 0. CI
(``.ci/run`` with an empty HOME) passed on the same commit in 546 s beside
the first command.

An earlier candidate, ``b2a864d``, had the same RTL and layout. Its
sign-off passed, but the mutants check left the drop's wake of held requests
surviving (``realloc_dropped`` stuck at 0 in ``drain_done``), since the
snoop's own tracker release woke the load a few edges later in every trial,
and its own checks failed on the stage margins. ``8c2b45a`` adds two trials
with the host request channel held, which catch that mutant, and the
stage-margin verdict that lets the measured miss below stand as a pending
row.

Rebuild
-------

``make way-final-check`` rebuilt the 1.0 block, the port isolation ECO and
the way-disable ECO, and found each equal to its manifest:

.. code-block:: text

   build/pnr/final/guadiana_ioc.gds: OK                (.def, .v and .pg.v: OK, 1.0 manifest)
   build/eco/final/guadiana_ioc.gds: OK                (.def, .v and .pg.v: OK, 1.1 manifest)
   build/way_disable/pnr/final/guadiana_ioc.gds: OK    (.def, .v and .pg.v: OK, 1.2 manifest)

It then patched the 1.3.2 RTL, synthesised it and ran the 1.3 flow. The
routed block came out byte for byte as in the working checkout and in the
candidate's run: DEF ``eff40c5a7a13``, GDS ``2fe8bba20a42``, netlist
``6e373965bd87`` (first 12 hex digits of SHA-256).

Sign-off
--------

With ``--record``, because the new layout moved recorded figures past the
record check's 2% (wire length 905,084 to 962,514 µm, cell power 8.86 to
9.20 mW, setup slack +64.7 to +53.8 ps). The run wrote the 17 figures into
``runs/signoff.csv``:

.. code-block:: text

   signoff 1.6d: guadiana_ioc_low_power (block, asap7)
   PASS  lock, placement, size, grid, structure, bench, macros, equiv,
         crossings, design, parasitics, electrical, coverage, slack, corners,
         frozen, mutants, lvs, gatesim, routing, power, drc, rtl, ir,
         exceptions, clocks, sdc, constrained, goals
   PASS  faults       6 of 6 items passed, 114 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS guadiana_ioc_low_power: 30 passed; not applicable: antenna, rebuilt, levels, record

(The PASS lines are joined here.) The faults check saw all six planted
faults fail the bench, the four repair faults in the last run, which holds
``repairs``. The mutants check caught 29 of 30 (two more proved
equivalent, one set aside) and 18 of 20 in control logic, with survivors 15
(a data macro's ``ce_in`` held at 1), 94 and 96 (host tracker) as in 1.3.1.
Mutant 25 is the drop's wake, caught in the joined last run. Coverage
reached all 952 lines and 489 of 490 branches. The branch missed is still
the wrap in the turn give-back (``drain_seq``, a reallocation of entry 0
that returns to idle).

Before and after
----------------

The 1.3.1 column is from run record Release 1.3.1. Power is on the bench's
workload run, with the specification's fixed macro figures included.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3.1
     - 1.3.2
   * - power on the workload
     - 59.54 mW
     - 59.88 mW (goal at most 62.0)
   * - standard cells (``power_mw - macro_power_mw``)
     - 8.86 mW
     - 9.20 mW (goal at most 10.179)
   * - clock, sequential, combinational, macro groups
     - 2.00, 2.64, 4.23, 50.68 mW
     - 2.04, 2.64, 4.53, 50.68 mW
   * - setup slack at SS, func; shift
     - +64.7 ps; +226.2 ps
     - +53.8 ps; +235.6 ps
   * - worst setup path at SS
     - ``host_req_ready`` to an event counter's upper bits
     - ``host_snp_rsp_ready`` to an event counter's upper bits
   * - hold slack at FF, both modes
     - +7.9 ps
     - +9.3 ps (a fill-buffer flop to the ``host_req_data[126]`` flop's
       scan input)
   * - cells synthesised; placed instances
     - 50,099; 72,682
     - 50,060; 76,630
   * - wire length
     - 905,084 µm
     - 962,514 µm
   * - SLVT share of instances
     - 2.6% (1,869)
     - 4.4% (3,343)
   * - utilisation after routing
     - 56.0%
     - 56.6%
   * - static IR drop, VDD; VSS
     - 1.15%; 1.14%
     - 0.75%; 0.74%
   * - setup margin by stage (80, 50, 25, 0 ps)
     - +100.9, +52.4, +61.7, +43.3 ps
     - +120.7, +36.7, +48.0, +48.4 ps (clock tree missed)
   * - global route against extraction (95% within 5%, WNS within 15 ps)
     - 99.3%, 5.5 ps apart
     - 98.9%, 11.6 ps apart
   * - ``scan_en`` settle slack at SS; repeaters
     - +523.8 ps; 947
     - +502.7 ps; 745
   * - model arcs optimistic by more than 2 ps; worst at the pins, with
       the driver
     - 0 of 5,076; +1.4 ps, +1.3 ps
     - 0 of 5,076; +0.67 ps, +1.06 ps

Synthesis gives 39 fewer cells, but the layout has 3,948 more instances,
more SLVT cells and 6% more wire. We did not look into where the extra
repair went, beyond the clock-tree checkpoint below.

Project checks
--------------

``make signoff`` ran the own checks after sign-off. All passed but the
stage margins, whose miss ``signoff/pending`` lists, so they ended open
with exit 0:

.. code-block:: text

   lp-eq-rtl       Verdict: EQUIVALENT (exit 0), the 1.3.2 netlist against the 1.2 RTL with the repairs, clock gates as enables
   lp-eq-final     Verdict: EQUIVALENT (exit 0), the routed netlist against the 1.3.2 RTL
   reset-x-check: PASS
   PASS capture on core_clk: 12572 flops compared, 3364 clocked, 1602 took a new value, 0 mismatches
   PASS capture on reg_clk: 12572 flops compared, 65 clocked, 2 took a new value, 0 mismatches
   scan-check: PASS (17 chains, 12572 flops, 924 shift cycles, capture on core_clk and reg_clk, guadiana_ioc.v)
   SE pins reached: 12572 scan flops and 126 clock gates, 12698 of 12698
   settle bound: worst slack +502.68 ps        (SS; +647.89 TT, +729.39 FF)
   slvt-check: PASS (SLVT 3343 of 76630 cells, 4.4%, limit 35%)
   PASS macro_clock_drivers: 12 SRAM clock pins, each the one load of its gate (12 ICGx8DC_ASAP7_75t_R), gates on core_clk
   10 passed, 0 failed                       (layout check, on the tree's DEF and again on the routed DEF)
   MISS after clock tree: WNS +36.7 ps against a margin of 50 ps (worst by group: bounded +268.1, core_clk +36.8, reg_clk +5451.1)
   lp-own-checks: lp-stage-margins failed, pending: the 1.3.2 flow misses its after-clock-tree checkpoint ...
   within 5% 989 (98.9%, at least 95% needed)
   wns extracted 58.4 ps, estimated 46.8 ps, difference -11.6 ps (at most 15 ps)
   result PASS
   abstract-check: PASS (6 passed, 0 failed)
   at the pins        0/5076 in each mode and corner
   with the driver    0/5076 in each mode and corner
   PASS view timing against sign-off in 530 s
   lp-own-checks: OPEN, every failure is pending: lp-stage-margins

The clock-tree checkpoint
-------------------------

After the tree the worst path is the ``host_rsp_valid`` enable of the clock
gate of fill buffer 1. The gate sits at a leaf of the register tree and
drives a subtree of its own, so it is clocked at 129.5 ps, while the input
is launched at the register mean of 361.2 ps. Five gates and about 260 µm of
wire from the pin's buffer then leave +36.7 ps::

   361.2  931.2 ^ input external delay
    42.1  975.3 ^ port_buffer_host_rsp_valid/Y (BUFx4_ASAP7_75t_L)
    ...
     7.3 1134.6 ^ u_host_tracker.g_fill_buffer[1].u_fill_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
   129.5 1272.4   clock network delay (propagated), at the gate
   -66.1 1171.3   library setup time
          36.7    slack (MET)

This is the path for which the 1.3 flow's repair after the tree aims at
55 ps (``CTS_SETUP_MARGIN``). Here it ended 18.8 ps short of that aim
(``RSZ-9943``, one endpoint missed), so the 50 ps checkpoint missed by
13.3 ps, while global route (+48.0 ps), the routed block (+48.4 ps) and
sign-off (+53.8 ps at SS) met theirs. Placement times ideal clocks, so the
path looked some 230 ps looser there than after the tree. We did not try
giving the clock gates their early clock at placement. By our estimate that
would move the miss to the placement checkpoint rather than remove it, and
a registered enable is an RTL change outside this release, so the miss
stands as a pending row.

Hand-off
--------

``make handoff`` took 13 s, and ``make handoff-check`` passed in 627 s:

.. code-block:: text

   handoff_manifest: 27 files, 462,018,999 bytes in build/handoff; commit 8c2b45a (clean); sign-off included: SIGNOFF PASS, report read this package's DEF and GDS
   PASS files: 27 of 27 listed files match their size and sha256; 0 missing, 0 empty, 0 differ
   PASS unlisted: 0 package files not in the manifest
   PASS kinds: 21 of 21 required kinds listed
   PASS signoff: SIGNOFF PASS; the report read this DEF and GDS
   handoff-check: PASS (8 passed, 0 failed)

The record run had left ``runs/signoff.csv`` changed in the checkout, so
the first ``make handoff`` wrote a manifest marked dirty by that one file.
The file was restored to the commit's, the package built again and checked,
and that is the manifest kept, runs/handoff_manifest.tsv. The 1.3.1
manifest is kept as runs/handoff_manifest_1.3.1.tsv. Against 1.3.1 the
package differs in the GDS, DEF, both netlists, the abstract, the SPEF, the
six models, the two flow records and sign-off's report and summary. Both
SDC files, the cell lists and the technology set-up are unchanged.

Record check
------------

The record check compared no figure in the release run, since
``--record`` wrote them. After the figures were committed (``3567ea4``), a
second whole ``make signoff`` ran in the working checkout at that commit.
Its build had been made there from earlier commits with the same RTL and
flow, and its routed DEF, GDS, netlists and patched sources were compared
by SHA-256 with the release run's and found equal:

.. code-block:: text

   PASS  faults       6 of 6 items passed, 112 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS guadiana_ioc_low_power: 31 passed; not applicable: antenna, rebuilt, levels
   lp-own-checks: OPEN, every failure is pending: lp-stage-margins

The whole ``make signoff`` took 3,637 s and ended with exit 0. CI passed
on ``52f0865``, which holds the records, in 581 s beside it.

What was not run
----------------

No second clean checkout built the package again. The 1.0, 1.1 and 1.2
levels keep the faults of 1.3, since their RTL is frozen and they are
rebuilt against their manifests.
