Release 1.3.1
=============

Release 1.3.1 is commit ``224ae60`` (tag ``v1.3.1``). It is release 1.3
with three RTL repairs and a new layout of them by the unchanged 1.3 flow.
None of the three faults lost data, but each was reached by legal traffic:

- The assertion that no valid line points to a free translation entry fired
  on a load that a P3 tag write to its set cancels, and on an OP_ERROR
  request, because its condition lacked the guards of the decision it
  protects. Both compare tag words that are not current. The assertion now
  carries the decision's tag-read and tag-write-conflict terms, so it is
  evaluated only where the words are current, and the invariant itself still
  holds in every run.
- CORRECTED_COUNT counted a correction when the correction op wrote its
  word. A fill or device tag write to the same set and way drops a pending
  correction, so an error that TAG_ERROR_LOG showed could go uncounted. The
  counter now counts one cycle after a correctable error is logged (a
  single-bit capture or a double-bit rebuild).
- A pending reallocation stayed pending until some drain finished, so a
  request that had meanwhile taken an entry freed by a snoop still started a
  walk, which wrote back and invalidated a live page's lines and held device
  issue for a whole walk of 128 cycles. The request is now dropped once a device op
  takes an entry, and a reallocation still in its quiesce returns to idle
  and gives its victim's turn back. A walk that has started runs to its end.

The changes are one patch, ``eco/low_power/repairs.patch``, applied after
the two gating patches of 1.3. The same patch applies without fuzz to the
1.2 copy, and that copy is the reference of the gating proof, so the proof
still covers the gating alone. Each repair has a bench case in run
``repairs`` (``eco/low_power/tb.patch`` on the frozen bench) that fails on
the 1.3 RTL and passes on 1.3.1, at 30 and at 16 entries (run record
Release 1.3.1 testbench), and a planted fault in sign-off's faults check
that undoes it. CI runs the placed-block gate on the 1.3 placed DEF again
(run record Placed-block gate on the release 1.3 layout).

The commit was cloned into a folder beside the lock, with ``build`` linked
to an empty folder, and run there with

.. code-block:: text

   make way-final-check lp-pnr-views THREADS=3 PNR_THREADS=6
   make signoff SIGNOFF_ARGS=--record THREADS=3 PNR_THREADS=6
   make handoff THREADS=3 PNR_THREADS=6
   make handoff-check

The first command took 635 s and ``make signoff`` 3,871 s, both exit 0.
They are split only because the first ran while an earlier sign-off of the
same layout in another checkout was still going. CI (``.ci/run`` with an
empty HOME) passed on the same commit in 865 s while the release run shared
the machine.

Rebuild
-------

``make way-final-check`` rebuilt the 1.0 block, the port isolation ECO and
the way-disable ECO, and found each equal to its manifest:

.. code-block:: text

   build/pnr/final/guadiana_ioc.gds: OK                (.def, .v and .pg.v: OK, 1.0 manifest)
   build/eco/final/guadiana_ioc.gds: OK                (.def, .v and .pg.v: OK, 1.1 manifest)
   build/way_disable/pnr/final/guadiana_ioc.gds: OK    (.def, .v and .pg.v: OK, 1.2 manifest)

It then patched the 1.3.1 RTL, synthesised it and ran the 1.3 flow. The
routed block came out byte for byte as in this session's working checkout:
DEF ``5c53716e7087``, GDS ``94600ddc3bda``, netlist ``b0d2877b21d9`` (first
12 hex digits of SHA-256).

Sign-off
--------

With ``--record``, because the new layout moved two of the recorded figures
past the record check's 2% (wire length 986,403 to 905,084 µm, synthesised
cells 51,882 to 50,099). The run wrote the 17 figures of the low-power level
into ``runs/signoff.csv``, and its record check compared nothing:

.. code-block:: text

   signoff 1.6d: guadiana_ioc_low_power (block, asap7)
   PASS  lock, placement, size, structure, grid, bench, macros, design,
         crossings, equiv, coverage, parasitics, electrical, slack, corners,
         frozen, lvs, gatesim, routing, power, mutants, drc, ir, rtl,
         exceptions, clocks, sdc, constrained, goals
   PASS  faults       5 of 5 items passed, 161 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS guadiana_ioc_low_power: 30 passed; not applicable: antenna, rebuilt, levels, record

(The PASS lines are joined here; the log has one line for each check.) The
faults check saw all five planted faults fail the bench: the two gating
faults of 1.3 in the workload and hits runs, and the three repair faults in
the last run, which holds ``repairs`` (the assertion in ``pipe_ctrl``,
CORRECTED_COUNT one short with the error logged, and a walk after the load
took an entry).

The mutants check caught 29 of 30 (two more proved equivalent, one set
aside) and 18 of 20 in control logic. Its survivors are 15 (a data macro's
``ce_in`` held at 1), 94 and 96 (host tracker), as in 1.3. Coverage reached
all 952 lines and 489 of 490 branches. The one branch missed is the wrap in
the turn give-back (``drain_seq``, a reallocation of entry 0 that returns to
idle), which no run reaches.

Before and after
----------------

The 1.3 column is from run record Release 1.3, the 1.3.1 column from this
run. Power is on the bench's workload run, with the specification's fixed
macro figures included.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3
     - 1.3.1
   * - power on the workload
     - 59.59 mW
     - 59.54 mW (goal at most 62.0)
   * - standard cells (``power_mw - macro_power_mw``)
     - 8.91 mW
     - 8.86 mW (goal at most 10.179)
   * - clock, sequential, combinational, macro groups
     - 1.98, 2.64, 4.28, 50.68 mW
     - 2.00, 2.64, 4.23, 50.68 mW
   * - setup slack at SS, func; shift
     - +74.3 ps; +245.3 ps
     - +64.7 ps; +226.2 ps
   * - worst setup path at SS
     - ``host_rsp_valid`` to a fill-buffer clock gate enable
     - ``host_req_ready`` to an event counter's upper bits
   * - hold slack at FF, both modes
     - +9.1 ps
     - +7.9 ps (``host_rsp_data[242]`` to a fill buffer)
   * - cells synthesised (registers); placed instances
     - 51,882 (12,571); 72,797
     - 50,099 (12,572); 72,682
   * - wire length
     - 986,403 µm
     - 905,084 µm
   * - SLVT share of instances
     - 10.3%
     - 2.6% (1,869)
   * - utilisation after routing
     - 55.7%
     - 56.0%
   * - static IR drop, VDD; VSS
     - 0.81%; 0.82%
     - 1.15%; 1.14%
   * - setup margin by stage (80, 50, 25, 0 ps)
     - +108.7, +51.6, +45.7, +69.5 ps
     - +100.9, +52.4, +61.7, +43.3 ps
   * - global route against extraction (95% within 5%, WNS within 15 ps)
     - 96.1%, 24.3 ps apart: missed, pending
     - 99.3%, 5.5 ps apart: met
   * - ``scan_en`` settle slack at SS; repeaters
     - +544.8 ps; 874
     - +523.8 ps; 947
   * - model arcs optimistic by more than 2 ps; worst
     - 0 of 5,076; +1.8 ps
     - 0 of 5,076; +1.4 ps (``host_req_data[143]``, late at SS)

Synthesis maps the repaired RTL with 1,783 fewer cells (1,555 fewer
``INVx1`` alone), while the repairs add one flop and a few gates, and both
proofs show the netlists equal to the RTL. The static drop rose to 1.15%,
worst at the clock leaf buffer ``clkbuf_leaf_15_core_clk`` (177.4, 70.5 µm),
and stays under the 2% bar; why it rose was not looked into.

The layout picture of 1.3.1 is ``doc/layout.png``, drawn from the DEF that
this run rebuilt byte for byte.

Project checks
--------------

``make signoff`` ran the own checks after sign-off, and all passed:

.. code-block:: text

   lp-eq-rtl       Verdict: EQUIVALENT (exit 0), the 1.3.1 netlist against the 1.2 RTL with the repairs, clock gates as enables
   lp-eq-final     Verdict: EQUIVALENT (exit 0), the routed netlist against the 1.3.1 RTL
   reset-x-check: PASS
   PASS capture on core_clk: 12572 flops compared, 1368 clocked, 198 took a new value, 0 mismatches
   PASS capture on reg_clk: 12572 flops compared, 65 clocked, 22 took a new value, 0 mismatches
   scan-check: PASS (17 chains, 12572 flops, 914 shift cycles, capture on core_clk and reg_clk, guadiana_ioc.v)
   SE pins reached: 12572 scan flops and 126 clock gates, 12698 of 12698
   settle bound: worst slack +523.84 ps        (SS; +650.32 TT, +718.44 FF)
   scan-enable-check: PASS
   slvt-check: PASS (SLVT 1869 of 72682 cells, 2.6%, limit 35%)
   PASS macro_clock_drivers: 12 SRAM clock pins, each the one load of its gate (12 ICGx8DC_ASAP7_75t_R), gates on core_clk
   10 passed, 0 failed                       (layout check, on the tree's DEF and again on the routed DEF)
   stage margins: all 4 checkpoints met
   within 5% 993 (99.3%, at least 95% needed)
   wns extracted 66.0 ps, estimated 60.5 ps, difference -5.5 ps (at most 15 ps)
   result PASS
   abstract-check: PASS (6 passed, 0 failed)
   at the pins        0/5076 in each mode and corner
   with the driver    0/5076 in each mode and corner
   PASS view timing against sign-off in 595 s
   lp-own-checks: PASS

The capture check clocked fewer flops on ``core_clk`` than in 1.3 (1,368
against 4,452), so its one pattern tests fewer capture paths on this
netlist; why its pattern opens fewer gated groups here was not looked into.
The ten worst hold endpoints are the same in both modes, from +7.9 ps.

Hand-off
--------

``make handoff`` took 27 s, and ``make handoff-check`` passed in 787 s:

.. code-block:: text

   PASS files: 27 of 27 listed files match their size and sha256; 0 missing, 0 empty, 0 differ
   PASS unlisted: 0 package files not in the manifest
   PASS kinds: 21 of 21 required kinds listed
   PASS signoff: SIGNOFF PASS; the report read this DEF and GDS
   handoff-check: PASS (8 passed, 0 failed)

The manifest is runs/handoff_manifest.tsv (commit ``224ae60``, working tree
clean), and the 1.3 manifest is kept as runs/handoff_manifest_1.3.tsv.
Against 1.3 the package differs in the GDS, DEF, both netlists, the
abstract, the SPEF, the six models, the two flow records and sign-off's
report and summary. Both SDC files and the cell lists are unchanged.

Record check
------------

The record check compared no figure in the release run, since
``--record`` wrote them. After the figures were committed (``b8ed4f6``), a
second whole sign-off ran in another checkout of this session, advanced to
``e12b68d``. Its build had been made there from earlier commits with the
same RTL, bench and flow, and its routed DEF, GDS, netlists and patched
sources were compared by SHA-256 with the release run's and found equal.
It took 2,646 s:

.. code-block:: text

   PASS  faults       5 of 5 items passed, 107 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS guadiana_ioc_low_power: 31 passed; not applicable: antenna, rebuilt, levels

What was not run
----------------

No second clean checkout built the package again. The 1.0, 1.1 and
1.2 levels keep the three faults, since their RTL is frozen and they are
rebuilt against their manifests.
