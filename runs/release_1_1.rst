Release 1.1
===========

Release 1.1 is commit ``e3bfecb`` (tag ``v1.1``). Its layout is the routed
block of release 1.0 with the port isolation ECO on it (run record Port
isolation ECO): 685 buffers at the pins, no cell of 1.0 moved and only the
changed nets routed again. The models bound every port arc by sign-off with
the chip's driver too, and the abstract's M7 obstructions carry the M7 width.

The commit was cloned into a folder beside the lock, with ``build`` linked
to an empty folder, and run there with

.. code-block:: text

   make signoff THREADS=3 PNR_THREADS=6
   make handoff THREADS=3 PNR_THREADS=6
   make handoff-check

``make signoff`` took 3,982 s (66 minutes), with CI of the same commit
sharing the machine for 12 of them. Synthesis, the flow, the check of the
1.0 layout files, the ECO and the abstract took about 5 minutes, sign-off
42, most of it in its timing checks, and the models and the project's checks
the rest, 11 minutes of it in the model timing check with its flat sessions
run cold. ``make handoff`` rebuilt nothing and took 9 s, and
``make handoff-check`` took 58 s, reusing the flat sessions of the first
check. CI (``.ci/run`` with an empty HOME) passed on the same commit in
703 s.

The first attempt
-----------------

The same commands on the clean checkout of ``3c939a4`` rebuilt the 1.0
block, found its layout files equal to the 1.0 manifest, and gave SIGNOFF
PASS on the ECO level with 30 checks, the record check 18 of 18 among them.
Every project check passed and ``make handoff`` built the package, but
``make handoff-check`` failed one of its eight items:

.. code-block:: text

   FAIL signoff: SIGNOFF PASS; the report read another DEF (sha256 5ce2e1e6513e)
   handoff-check: FAIL (7 passed, 1 failed)

The package's DEF has exactly that sum. The check looked the DEF up in
sign-off's report by its file name, and the ECO level's report lists two,
the ECO DEF and the frozen table's start DEF of 1.0. ``e3bfecb`` looks the
layout up by the path that the package copied it from, and nothing else
changed. The fixed check passes that package and fails a copy whose report
gives the 1.0 DEF's sum for the ECO DEF. Every layout file, model and sign-off
figure of the first attempt equals the release run's.

Sign-off
--------

Without ``--record``, so the record check compared the run with the
committed ``runs/signoff.csv``:

.. code-block:: text

   signoff 1.6d: guadiana_ioc_eco (block, asap7)
   PASS  lock, placement, size, grid, structure, design, coverage, bench,
         macros, crossings, equiv, parasitics, electrical, slack, corners,
         frozen, mutants, gatesim, lvs, power, routing, rtl, ir, drc,
         exceptions, clocks, constrained, sdc, goals
   PASS  frozen       11 of 11 items passed, 398 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   N/A   rebuilt, antenna, levels, faults
   figures: ... cell_area_um2=10196 wire_length_um=9.6733e+05 power_mw=79.202 period_ns=1.1429
            setup_slack_ns=0.024187 hold_slack_ns=0.008092 timed_endpoints=55388 ...
   SIGNOFF PASS guadiana_ioc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The 1.0 layout files matched the 1.0 manifest before the ECO ran:

.. code-block:: text

   sha256sum --check --strict build/eco/start.sha256
   build/pnr/final/guadiana_ioc.gds: OK
   build/pnr/final/guadiana_ioc.def: OK
   build/pnr/final/guadiana_ioc.v: OK
   build/pnr/final/guadiana_ioc.pg.v: OK

Every project check of ``make signoff`` passed on the ECO level:

.. code-block:: text

   RESET_X PASS
   scan-check: PASS (17 chains, 12567 flops, 922 shift cycles, guadiana_ioc.v)
   slvt-check: PASS (SLVT 3715 of 71096 cells, 5.2%, limit 35%)
   9 passed, 0 failed                       (floorplan check)
   stage margins: all 4 checkpoints met     (the 1.0 flow)
   within 5% 994 (99.4%, at least 95% needed)
   wns extracted 52.2 ps, estimated 39.4 ps, difference -12.7 ps (at most 15 ps)
   12 passed, 0 failed                      (views check, functional models)
   12 passed, 0 failed                      (views check, shift models)
   abstract-check: PASS (6 passed, 0 failed)
   PASS func SS at the pins arcs: 5076 compared, 0 optimistic by more than 2 ps; held: scan_en
   PASS func SS with the driver arcs: 5076 compared, 0 optimistic by more than 2 ps; held: scan_en
   ... the same for func TT and FF, and for shift SS, TT and FF
   PASS view timing against sign-off in 649 s

The stage margins and the correlation judge the 1.0 flow, which the ECO
does not touch, and gave the figures of release 1.0.

The ECO's DEF, GDS, netlists and abstract are byte for byte those of the
working-tree run of the run record Port isolation ECO (DEF ``5ce2e1e6...``,
GDS ``68cd21e7...``, abstract ``867a7fe2...``), and so are the models.

The package
-----------

``make handoff`` packed 27 files, 445,622,167 bytes, from the ECO level's
final folder, its sign-off and the models on its SPEF:

.. code-block:: text

   handoff_manifest: 27 files, 445,622,167 bytes in build/handoff; commit e3bfecb (clean);
     sign-off included: SIGNOFF PASS, report read this package's DEF and GDS
   handoff-check: PASS (8 passed, 0 failed)
   PASS view timing against sign-off in 38 s

The views check on the package's own copies passed as on the final folder
(12 and 12, the abstract check 6 of 6, both model comparisons in both modes
at every corner). The manifest was committed as ``runs/handoff_manifest.tsv`` and, since release
1.2, is kept as ``runs/handoff_manifest_1.1.tsv``,
and those of 1.0.1 and 1.0 stay as ``runs/handoff_manifest_1.0.1.tsv`` and
``runs/handoff_manifest_1.0.tsv``.

``make handoff-compare`` against the package of the first attempt found 24
of 27 files identical. The SPEF differs only in its date line, and sign-off's
report and summary in the run time of the RTL simulation. Against the 1.0.1
package 12 of 27 are identical. The 15 that differ are the layout files
(GDS, DEF, both netlists, SPEF, abstract), the six models, sign-off's report
and summary, and ``flow/trial/abstract_split.py``, which now passes the
obstructions' design-rule width on. The SDC of each mode, the cell lists,
the technology set-up, the RC table and the records of the 1.0 flow are
unchanged.

Not checked
-----------

- No second clean checkout of ``e3bfecb`` was run. The first attempt on
  ``3c939a4`` built the same layout, models and package apart from the
  dates and run times above.
- Outputs at other loads than 5 fF are outside ``make views-check``; they
  were measured on the working tree's models, which the release run rebuilt
  byte for byte (run record Port isolation ECO, Outputs).
