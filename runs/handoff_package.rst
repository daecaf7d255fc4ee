Hand-off package
================

``make handoff`` collects what the chip team receives into ``build/handoff``:
the routed block's GDS, DEF, netlists, parasitics, abstract and timing
models, an SDC for each mode as the chip reads it, and the flow's own
deliverables (cell lists, RC table, stage margins and correlation record). It
depends on the same stages as ``make signoff`` (``tech-check synth pnr-eco
pnr-views``), so a stage reruns only when its inputs' content changes, and
then empties the package folder and fills it again. The last step writes
``manifest.tsv`` with the size and SHA-256 of every file, the commit, whether
the working tree was clean, the make command and the thread settings.
``make handoff-check`` holds the folder to its manifest, reads both SDC files
in OpenROAD and runs ``make views-check`` on the package's own copies.
``make handoff-record`` copies the manifest of a checked package to
``runs/handoff_manifest.tsv``.

Release package
---------------

In the checkout of the release run of ``0670c5f`` (run record Release run),
``make handoff THREADS=3 PNR_THREADS=6`` followed ``make signoff`` and
rebuilt nothing. It packed 24 files, 548,730,710 bytes, with sign-off's
summary included, because sign-off's report names this package's DEF and
GDS sums. ``make handoff-record`` checked the package and copied its
manifest to ``runs/handoff_manifest.tsv``, which is kept as
``runs/handoff_manifest_1.0.tsv`` since release 1.0.1:

.. code-block:: text

   handoff_manifest: 24 files, 548,730,710 bytes in build/handoff; commit 0670c5f (clean); sign-off included: SIGNOFF PASS, report read this package's DEF and GDS
   PASS signoff: SIGNOFF PASS; the report read this DEF and GDS
   handoff-check: PASS (8 passed, 0 failed)
   12 passed, 0 failed                      (views check on the package)

A second clean checkout of ``0670c5f`` ran ``make handoff THREADS=3
PNR_THREADS=6`` alone, from synthesis on, at the same time. Its package
has 22 files, and ``make handoff-compare`` against the release package
found all 22 equal, the GDS included. The two files it lacks are sign-off's
summary, since no sign-off ran there:

.. code-block:: text

   ONLY signoff/report.json: in build/handoff alone
   ONLY signoff/summary.txt: in build/handoff alone
   handoff-compare: FAIL (22 of 24 files identical)

The target reports FAIL because the file sets differ, which is what it is
for. The same pair of builds of ``c7b9fee``, the commit before the release,
gave the same result. The GDS checksums agree since the final GDS is written
with zero header dates (commit ``c949e4b``). The sections below record the
first build of the package at ``bbd1668``.

The run
-------

We ran ``make handoff THREADS=3 PNR_THREADS=6`` at ``bbd1668`` with a dirty
working tree (14 paths, the package's scripts among them), on the flow
results of ``make pnr-views THREADS=3 PNR_THREADS=6`` of the same checkout.
The thread settings must match those of the build, because they are part of
each stage's command and so of its sum. Synthesis and the stages up to
``6_final`` were kept. The ECO round, its GDS merge and the views ran again
(about a minute with 6 threads), because ``flow/orfs.mk``, an input of both
stages, had been edited in the working tree after the build. That edit
concerns only the layout pictures, and the rerun gave byte-identical files
apart from the GDS (see Reproducibility). Writing the SDC files and assembling the
package took 5 s when timed on its own.

.. list-table::
   :header-rows: 1

   * - file
     - kind
     - bytes
     - from
   * - ``guadiana_ioc.gds``
     - gds
     - 117,185,166
     - ECO round, merged in KLayout
   * - ``guadiana_ioc.def``
     - def
     - 100,623,799
     - ECO round
   * - ``guadiana_ioc.v``
     - netlist
     - 9,055,743
     - ECO round, without filler and tap cells
   * - ``guadiana_ioc.pg.v``
     - netlist_pg
     - 18,486,673
     - ECO round, every cell with its VDD and VSS pins
   * - ``guadiana_ioc.slow.spef``
     - spef_slow
     - 140,485,677
     - ECO round (OpenRCX)
   * - ``guadiana_ioc.fast.spef``
     - spef_fast
     - 140,485,677
     - the same extraction
   * - ``guadiana_ioc.lef``
     - lef
     - 2,261,843
     - ``make pnr-views``
   * - ``guadiana_ioc_slow.lib``
     - liberty_ss
     - 6,622,248
     - ``make pnr-views``, SS
   * - ``guadiana_ioc_typ.lib``
     - liberty_tt
     - 6,717,546
     - ``make pnr-views``, TT
   * - ``guadiana_ioc_fast.lib``
     - liberty_ff
     - 6,642,258
     - ``make pnr-views``, FF
   * - ``guadiana_ioc_func.sdc``
     - sdc_func
     - 5,510
     - ``constraints/func.sdc``
   * - ``guadiana_ioc_shift.sdc``
     - sdc_shift
     - 4,568
     - ``constraints/shift.sdc``
   * - ``flow/tech/dont_use.txt``, ``clock_buffers.txt``,
       ``clock_inverters.txt``, ``clock_gates.txt``
     - cell_list
     - 5,549, 551, 899, 499
     - technology set-up of this build
   * - ``flow/tech/tech.mk``, ``tech.tcl``
     - setup_output
     - 7,418, 7,434
     - technology set-up of this build
   * - ``flow/tech/make_tech.py``
     - setup_script
     - 9,454
     - repository
   * - ``flow/rc/fitted_rc.tcl``
     - rc_table
     - 1,307
     - repository
   * - ``flow/runs/stage_margins.rst``
     - stage_margins
     - 1,196
     - repository
   * - ``flow/runs/rc_correlation.rst``
     - rc_correlation
     - 15,847
     - repository

That is 22 files and 548,626,862 bytes. The block's views keep the names
that the flow gives them, so ``make views-check VIEWS_DIR=build/handoff``
reads the package as it reads ``build/pnr/final``. The DEF is in the package
for that check and because the chip needs the exact positions of the M9
supply pins. Both netlists are there: ``guadiana_ioc.v`` for timing,
simulation and equivalence, and ``guadiana_ioc.pg.v`` (with the 111,533
filler and tap cells and the supply connections) for LVS and power-aware
simulation. The cell lists are the set-up's output of this build, which
``tech-check`` compares with the committed lists before anything else runs.
The flow's own ``guadiana_ioc.sdc`` is left out, since it is written from the
placement constraints and matches neither sign-off mode.

Parasitics
----------

The package holds the flow's extraction, ``guadiana_ioc.slow.spef`` and
``guadiana_ioc.fast.spef``. The platform has one set of extraction rules, so
both files hold the same parasitics and have the same SHA-256. Sign-off
extracts its own (``SS.spef``, ``TT.spef`` and ``FF.spef`` in its
``parasitics`` folder, 156,458,912 bytes each in the earlier build described
under Reproducibility), and its figures rest on those. We ship the flow's set
because the timing models were written from it, because ``make`` rebuilds it
from the committed files, and because sign-off's folder exists only after a
sign-off run and is emptied by the next one. This run had no sign-off
folder at all.

Integration SDC
---------------

``scripts/handoff_sdc.tcl`` runs each mode's constraint file in ``tclsh``
with the SDC commands replaced by ones that record their arguments, and
writes every recorded command with its values resolved. ``get_ports``
expands against the ports of the routed netlist, so the direction filters of
the port budgets work as in the timer, and a bus whose bits all share a
budget is written as ``NAME[*]``. Each command carries the comment block that
stands above it in the source, so the exceptions keep their reasons. The
script fails on any command it does not know and on any port left without a
clock, a case value, a bound or both external delays. On a copy of
``constraints/func.sdc`` without its two reset lines it stopped with
"leaves 2 ports unconstrained: core_rst_n reg_rst_n", and with a
``set_input_transition`` added it stopped with "set_input_transition is not
read here", exit 1 both times. The written file needs neither sign-off's
procedures nor OpenROAD to be read.

.. list-table::
   :header-rows: 1

   * - setting
     - in the package
     - reason
   * - clocks and their uncertainty (35 ps setup, 10 ps hold)
     - kept
     - the clock requirement of the block
   * - ``set_case_analysis`` on ``scan_en``
     - kept, 0 in func and 1 in shift
     - defines the mode
   * - port budgets
     - kept as numbers, ``-max`` and ``-min 0`` per interface
     - the split of each path between chip and block
   * - reference register of each budget
     - left out, noted in the header
     - it is a register inside the block, which the chip cannot name
       through the abstract and models
   * - crossing bounds and reset bounds, hold false paths
     - kept with their comments
     - exceptions that the chip must keep at the block's pins
   * - ``set_driving_cell`` (``BUFx4_ASAP7_75t_L``), ``set_load`` (5 fF)
     - left out
     - the chip's own drivers and loads replace them
   * - derates (5% on cells and nets, 10% on the SRAMs)
     - left out
     - the block's own variation; the timing models already include them
   * - ``source`` of sign-off's SDC procedures, ``set_port_budget``
     - replaced by the resolved commands
     - only needed to compute the values

In sign-off, ``at_mean_arrival`` adds ``-reference_pin`` with the register
whose clock arrival is nearest the mean, so each budget counts from the
clock at the block's registers. The package's files keep ``-clock`` only and
say in their header that the delays count from the clock at the registers,
as Guadiana-IOC integration notes, Port timing, explains. Timed flat on the
block's netlist with propagated clocks, these files therefore shift each
port path by the insertion delay of the reference register against sign-off.
Input setup and output hold gain it, and input hold and output setup lose
it. Flat timing that must match sign-off should read the constraint files
themselves with sign-off's SDC procedures. A few lines of
``guadiana_ioc_func.sdc``:

.. code-block:: text

   # core_clk interfaces
   set_input_delay -clock core_clk -max 460 [get_ports {dev_req_addr[*] dev_req_data[*] dev_req_id[*] \
       dev_req_mask[*] dev_req_op[*] dev_req_pasid[*] dev_req_valid dev_req_vpn[*]}]
   set_input_delay -clock core_clk -min 0 [get_ports {dev_req_addr[*] dev_req_data[*] dev_req_id[*] \
   ...
   # Asynchronous resets
   # Each reset pin feeds only its two-flop synchroniser, so it gets the crossing bound and no hold check.
   set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
   set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

``make handoff-check`` reads each file in an OpenROAD session of its own
with the technology LEF, the package's abstract and its SS model, on a
wrapper netlist that places the block with every port brought out under its
own name. It then writes the constraints back and counts the constrained
ports in what OpenROAD wrote.

Sign-off summary
----------------

Sign-off's summary goes into the package only when sign-off read exactly
the package's layout. Its ``report.json`` lists the SHA-256 of every input,
and the manifest script compares the entries for the DEF and GDS that
``signoff/guadiana_ioc.toml`` names with the package's copies. A partial run
(``--only`` or ``--early``) never counts. Given the report of a run of the
lock check alone, the script answered "the report is of a partial run (33
checks not run)". When they match, the package gets
``signoff/report.json`` and ``signoff/summary.txt`` (verdict, checks by
status, inputs and figures), and otherwise the manifest's ``signoff`` line
gives the reason. In this run there was no sign-off folder, so the summary
is left out.

We tried the rule on the earlier build described under Reproducibility,
whose ``make signoff`` ended in ``SIGNOFF PASS guadiana_ioc: 29 passed``.
Assembled from that build, the package took in the summary:

.. code-block:: text

   # signoff	included: SIGNOFF PASS, report read this package's DEF and GDS
   signoff 1.6d guadiana_ioc: SIGNOFF PASS
   checks: 29 pass, 5 n/a
   n/a: frozen, antenna, rebuilt, levels, faults

Assembled from this build against the same report, it left the summary out.
The DEF matched, but the GDS did not:

.. code-block:: text

   # signoff	left out: the report read a different GDS (sha256 1f0e727b7f39, package 9cdf39cc7d0b)

Both layouts are the same, and the GDS files differ only in their dates (see
Reproducibility). The rule is still right to refuse, since only the
checksum shows which file sign-off read.

The check
---------

``make handoff-check`` on the package of this run:

.. code-block:: text

   manifest: 22 files, commit bbd1668fc136 (dirty, 14 paths differ from HEAD), made by 'make handoff THREADS=3 PNR_THREADS=6'
   PASS files: 22 of 22 listed files match their size and sha256; 0 missing, 0 empty, 0 differ
   PASS unlisted: 0 package files not in the manifest
   PASS kinds: 18 of 18 required kinds listed
   PASS signoff: header 'left out: no report in build/signoff/guadiana_ioc', sign-off files listed: none
   PASS sdc_load_func: OpenROAD read guadiana_ioc_func.sdc on the package's LEF and slow Liberty (exit 0, 0 warnings or errors)
   PASS sdc_load_shift: OpenROAD read guadiana_ioc_shift.sdc on the package's LEF and slow Liberty (exit 0, 0 warnings or errors)
   PASS sdc_ports_func: 2556 of 2556 ports constrained as OpenROAD wrote the mode back
   PASS sdc_ports_shift: 2556 of 2556 ports constrained as OpenROAD wrote the mode back
   handoff-check: PASS (8 passed, 0 failed)

The views check then passed 12 of 12 on the package's copies, with the same
lines as on ``build/pnr/final`` (for example ``minimum_period: core_clk 764.4
/ 867.6 / 1096.0 ps; reg_clk 353.8 / 482.0 / 711.0 ps``).

Bad inputs
----------

Each case is a copy of the package with one change. In the cases marked
"manifest to match", the manifest of the copy was given the new file's size
and sum, so that only the intended part of the check could fail. The two
sign-off cases are copies of the package assembled from the earlier build,
which holds a summary.

.. list-table::
   :header-rows: 1

   * - copy
     - failed
     - exit
   * - GDS cut to its first 50,000,000 bytes
     - ``files``
     - 1
   * - ``guadiana_ioc_typ.lib`` removed
     - ``files``; the views check fails too (``FAIL read``)
     - 1
   * - manifest with a wrong sum for the LEF
     - ``files``
     - 1
   * - manifest and package without the RC table
     - ``kinds``
     - 1
   * - an extra file (the flow's SDC) in the folder
     - ``unlisted``
     - 1
   * - ``guadiana_ioc.pg.v`` empty, manifest to match
     - ``files``
     - 1
   * - func SDC without its two reset lines, manifest to match
     - ``sdc_ports_func``
     - 1
   * - report whose GDS sum was changed, manifest to match
     - ``signoff``
     - 1
   * - header says included, sign-off files and rows removed
     - ``signoff``
     - 1
   * - manifest row without its size column
     - none run (``FAIL read``)
     - 1

.. code-block:: text

   FAIL files: 21 of 22 listed files match their size and sha256; 0 missing, 0 empty, 1 differ (guadiana_ioc.gds 50000000 bytes, manifest 117185166)
   FAIL files: 21 of 22 listed files match their size and sha256; 1 missing (guadiana_ioc_typ.lib), 0 empty, 0 differ
   FAIL read: [Errno 2] No such file or directory: 'build/handoff_dev/bad/removed_liberty/guadiana_ioc_typ.lib'
   FAIL files: 21 of 22 listed files match their size and sha256; 0 missing, 0 empty, 1 differ (guadiana_ioc.lef sha256 d9b41250b029, manifest 00001250b029)
   FAIL kinds: 17 of 18 required kinds listed; none of rc_table
   FAIL unlisted: 1 package files not in the manifest (guadiana_ioc.sdc)
   FAIL files: 21 of 22 listed files match their size and sha256; 0 missing, 1 empty (guadiana_ioc.pg.v), 0 differ
   FAIL sdc_ports_func: 2554 of 2556 ports constrained as OpenROAD wrote the mode back; without: core_rst_n, reg_rst_n
   FAIL signoff: SIGNOFF PASS; the report read another GDS (sha256 9cdf39cc7d0b)
   FAIL signoff: header says included, but the manifest lists no sign-off file
   FAIL read: build/handoff_dev/bad/short_row/manifest.tsv:11: cannot read 'guadiana_ioc.v	netlist	590d6a4a582333504de853345aa96973d46d20a21be08e8d519ebd339'

Every other part of the check passed in each case, and each run ended with
``handoff-check: FAIL`` and exit 1.

Reproducibility
---------------

We compared two complete builds at the same thread counts (``THREADS=3
PNR_THREADS=6``). The first is ``make signoff`` of ``ffa9aa3`` in a
checkout of its own. The second is this checkout at ``bbd1668``, built with
``make pnr-views`` and then with its ECO round, GDS and views run again by
``make handoff`` as described above. The RTL of the two commits differs by
one assertion, and the synthesised netlists are byte-identical. Of the
eleven files in ``build/pnr/final`` that the flow writes, ten are identical,
and the GDS differs. The stage sums differ as well, because each holds the
stage's command with the checkout's absolute paths, but they are not
delivered. ``make handoff-compare`` on the two packages (the first
assembled by the same scripts) gave:

.. code-block:: text

   DIFF guadiana_ioc.gds: 117185166 and 117185166 bytes, sha256 9cdf39cc7d0b and 1f0e727b7f39; same records apart from the dates of 277 BGNLIB and BGNSTR records
   handoff-compare: FAIL (21 of 22 files identical)

The ECO round of this checkout's own build had written a third GDS
(``85ddd38b21e3``) before ``make handoff`` ran the round again, and its DEF,
SPEF, netlists and views had the same sums as the other two builds. So the
router gave the same layout in both builds and in the rerun of the round,
at 6 threads each time, and the GDS changed with every write.

.. list-table::
   :header-rows: 1

   * - file
     - content that depends on the run
     - result
   * - GDS
     - the creation and modification dates in BGNLIB and in each of the 276
       BGNSTR records, which KLayout sets to the time of writing (09:25:53
       in the first build, 09:34:04 in the second)
     - differs on every write
   * - SPEF
     - none: the router writes ``*DATE ""``
     - identical
   * - Liberty
     - none: no ``date`` attribute, and the header comment names only the
       tool's version
     - identical
   * - LEF, DEF
     - none: a header comment with the tool's version
     - identical
   * - netlists
     - none
     - identical
   * - integration SDC
     - none: written from the committed constraints and the netlist's ports
     - identical
   * - cell lists, set-up output, copied flow files
     - none
     - identical
   * - manifest
     - commit, working-tree state and command, by design; it does not list
       itself
     - not compared
   * - sign-off report and summary
     - each check's run time, and the report belongs to one sign-off run
     - present only with a matching report

The GDS can be made reproducible by its writer. KLayout's
``SaveLayoutOptions.gds2_write_timestamps = false`` writes every date as
zero. We read the package's GDS into KLayout 0.30.8 and wrote it twice, two
seconds apart, with that option, and the two files were identical. The merge
step (``guadiana-eco-gds`` in ``flow/orfs.mk``) calls the flow scripts'
``def2stream.py``, which writes with the default options, so the option
must be set in a project copy of that step. We have not changed it.

Until then the dates also decide the sign-off summary. After ``make
signoff``, the ECO stage lists sign-off's ``SS.spef`` and ``FF.spef`` among
its inputs (``flow/flow.mk``), so the next ``make handoff`` reruns the round.
The round sets those files aside because they name the net of its own hold
buffer, and by the builds above it then gives the same layout, but a GDS
with new dates.
The package then leaves the summary out until sign-off runs again on the new
GDS. We did not run that sequence.

The second build of this design at the same thread counts is still to come.
It should be made into a folder of its own and compared with
``make handoff-compare HANDOFF_DIR=<second package> HANDOFF_OTHER=build/handoff``,
which prints every file that differs, and for a GDS whether only the dates
differ.

What is unchecked
-----------------

- ``make handoff`` has not run from a clean checkout or after ``make
  signoff``, and its package of this run comes from a dirty working tree.
- The integration SDC was read by OpenROAD on the abstract and the SS model
  only, and not by any other reader. Its port paths were not timed against
  sign-off's, and the shift that the missing reference register gives each
  port path was not measured.
- The typical model still reads the slow corner's SPEF, as in
  ``make pnr-views``.
- The package's SPEF is the flow's extraction, not the one that sign-off's
  figures rest on.
- The package holds the technology set-up script and its output, the RC
  table and the two flow records, but not the layout scripts and
  constraints themselves, which the manifest's commit identifies.
- The GDS is compared with the DEF by sign-off only, and the package check
  does not read the GDS beyond its checksum.
