Release 1.0.1
=============

Release 1.0.1 is commit ``9e29f95`` (tag ``v1.0.1``). It keeps the layout of
release 1.0 (``0670c5f``) and changes what a chip team reads of it: timing
models on sign-off's own parasitics in both modes, bounded by sign-off's
timing at every pin, the abstract checked against the DEF and GDS, and a
trial chip routed over the M7 stripes through detailed routing.

The commit was cloned into a folder beside the lock, with ``build`` linked
to an empty folder, and run there with

.. code-block:: text

   make signoff THREADS=3 PNR_THREADS=6
   make handoff THREADS=3 PNR_THREADS=6
   make handoff-check

``make signoff`` took 64 minutes: the flow to GDS and the abstract about 5,
sign-off 42, most of it in its timing checks, and the models and the
project's checks the rest, 11 of them in the model timing check with its
flat sessions run cold. CI of the same commit shared the machine for 20 of
those minutes. ``make handoff``
rebuilt nothing and took 8 s, and ``make handoff-check`` took 68 s because
it reused the flat sessions of the first check.

Sign-off
--------

Without ``--record``, so the record check compared the run with the
committed ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, bench, coverage,
         macros, crossings, equiv, parasitics, electrical, slack, corners,
         lvs, gatesim, routing, power, rtl, mutants, drc, ir, exceptions,
         clocks, constrained, sdc, goals
   PASS  record       18 of 18 items passed, 0 s
   N/A   frozen, rebuilt, antenna, levels, faults
   SIGNOFF PASS guadiana_ioc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project check of ``make signoff`` passed on the same layout:

.. code-block:: text

   RESET_X PASS
   scan-check: PASS (17 chains, 12567 flops, 922 shift cycles, guadiana_ioc.v)
   slvt-check: PASS (SLVT 3715 of 70411 cells, 5.3%, limit 35%)
   9 passed, 0 failed                       (floorplan check)
   stage margins: all 4 checkpoints met
   within 5% 994 (99.4%, at least 95% needed)
   wns extracted 52.2 ps, estimated 39.4 ps, difference -12.7 ps (at most 15 ps)
   12 passed, 0 failed                      (views check, functional models)
   12 passed, 0 failed                      (views check, shift models)
   abstract-check: PASS (5 passed, 0 failed)
   PASS func SS at the pins arcs: 5076 compared, 0 optimistic by more than 2 ps; held: scan_en
   ... the same for func TT and FF, and for shift SS, TT and FF
   PASS view timing against sign-off in 641 s

The model timing check first held its flat sessions to sign-off's facts of
this run (10,464 to 10,532 port slacks and 12,567 clock sinks in each mode
and corner, largest difference 0.0005 ps). With the ``BUFx4_ASAP7_75t_L``
driver on every input it reported 321, 294 and 247 arcs over 2 ps at SS, TT
and FF, the worst 15.75 ps of hold on ``sd_req_vpn[38]``, as in run record
Timing models against sign-off. That comparison is reported and does not
decide the check.

The package
-----------

``make handoff`` packed 27 files, 444,296,802 bytes, and ``make
handoff-check`` passed 8 of 8 on it, then the views check on the package's
own copies (12 and 12, the abstract check 5 of 5, the model timing check in
both modes at every corner). Its manifest was committed as
``runs/handoff_manifest.tsv`` and, since release 1.1, is kept as
``runs/handoff_manifest_1.0.1.tsv``. The 1.0 manifest stays as
``runs/handoff_manifest_1.0.tsv``.

``make handoff-compare`` against the 1.0 package of the release run of
``0670c5f`` found 15 of 29 files identical. Every layout file keeps its 1.0
sum:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 in 1.0 and 1.0.1
   * - ``guadiana_ioc.gds``
     - ``da3a5d6bf711...``
   * - ``guadiana_ioc.def``
     - ``7b99ae96afee...``
   * - ``guadiana_ioc.v``
     - ``590d6a4a5823...``
   * - ``guadiana_ioc.pg.v``
     - ``a2aca4401f20...``
   * - ``guadiana_ioc.lef``
     - ``d9b41250b029...``

The cell lists, the technology set-up, the fitted RC table and the two flow
records are the same as well. The other files differ:

.. list-table::
   :header-rows: 1

   * - file
     - in 1.0.1
     - why
   * - ``guadiana_ioc.slow.spef``, ``guadiana_ioc.fast.spef``
     - gone
     - the flow's own extraction, which sign-off does not time
   * - ``guadiana_ioc.spef``
     - new
     - sign-off's extraction, the one file that it times at SS, TT and FF
       (its three copies have one sum)
   * - ``guadiana_ioc_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - changed
     - written on sign-off's extraction, with the reset pins' arcs from a
       model with ideal clocks (Timing models against sign-off)
   * - ``guadiana_ioc_shift_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - new
     - the scan shift mode at the same corners
   * - ``guadiana_ioc_func.sdc``, ``guadiana_ioc_shift.sdc``
     - changed
     - one header line that names the models each goes with
   * - ``flow/trial/abstract_split.py``
     - new
     - moves the abstract's routing obstructions to chip level, as the
       integration notes' M7 reservation shows
   * - ``signoff/report.json``, ``signoff/summary.txt``
     - changed
     - the report of this run, with 29 checks passed, the record check
       among them, against 28 in the recording run of 1.0; its inputs list
       the same DEF and GDS sums

The SPEF of this run equals the SPEF of the 1.0 release run's sign-off
apart from its date line. The six models are byte-identical to the ones
that run record Timing models against sign-off calls the reset fix set, so
its figures and the integration notes' tables hold for them. ``make
port-timing`` on this run's models and facts wrote every Clocks and Port
timing table of the integration notes again, byte for byte.

Repeat
------

A second clean checkout of ``9e29f95`` ran the same three commands, with
``make handoff-compare`` against this package in place of the check. Its
sign-off passed again with 29 checks and its project checks passed, and 24
of the 27 files of its package are identical to these, the six models
included:

.. code-block:: text

   DIFF guadiana_ioc.spef: 156458912 and 156458912 bytes, ...; 1 lines differ, first at line 3: '*DATE "17:29:28 Sunday December 20, 2026"' against '*DATE "16:07:44 Sunday December 20, 2026"'
   DIFF signoff/report.json: 59955 and 59955 bytes, ...; 31 lines differ, first at line 18: '  "rtl_simulation_s": 0.964,' against '  "rtl_simulation_s": 1.155,'
   DIFF signoff/summary.txt: 5833 and 5833 bytes, ...; 1 lines differ, first at line 101: '  rtl_simulation_s  0.964' against '  rtl_simulation_s  1.155'
   handoff-compare: FAIL (24 of 27 files identical)

The SPEF differs only in the date that sign-off's extraction writes into it,
and the report only in run times. The target fails on any difference, as it
must.

CI
--

``.ci/run`` passed from a clean checkout of ``9e29f95`` with an empty HOME
in 1,177 s, while this run shared the machine.

What was not run
----------------

- The package was not rebuilt at other thread counts. A rebuild of the
  working tree at ``PNR_THREADS=4`` gave the 1.0 layout sums, so the layout
  did not depend on the thread count in that one trial.
- ``make m7-trial``, ``make abstract-check-damaged``, ``make pnr-pictures``
  and ``make worst-paths`` were not run in this checkout. The trial's figures
  come from the working tree on the same abstract (run record Detailed
  routing through the M7 stripes).
- The pictures under ``doc/`` and runs/timing_margins are of the 1.0 release
  run, whose layout this one repeats.
