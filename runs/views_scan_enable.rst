Shift models with scan enable free
==================================

Since ``dca6f3b`` the shift mode leaves ``scan_en`` free. It is bounded like
the reset pins, by ``set_max_delay 1000 -ignore_clock_latency`` from the port
and no hold check. The chip's rule is that ``scan_en`` changes only while
``core_clk`` and ``reg_clk`` are both stopped and is stable at the pin 1.0 ns
before the next edge of either clock. The functional mode still holds it at 0.

The model step takes the arcs of every port that the SDC bounds without clock
latency from the model written with ideal clocks, so with the new SDC it gave
``scan_en`` a setup arc to ``core_clk`` and another to ``reg_clk``. One pin
serves two asynchronous domains, and neither arc states the settle rule, so
the shift models must carry no ``scan_en`` arc at all. We changed the model
step to drop them on purpose and to fail if one is left, and we changed the
views check to compare a port's arcs clock by clock and to fail on a
``scan_en`` arc.

All runs are on the 1.2 layout (``build/way_disable/pnr``) and sign-off's
parasitics of it (``build/signoff/guadiana_ioc_way_disable/parasitics``), with
the working tree on ``dc61d7b`` plus the changes below (``afa907e``, committed
meanwhile, changed only documents). Everything was built in ``build/views_se``.

Model step
----------

``flow/models.mk`` names the ports in ``MODEL_NO_ARCS`` (``scan_en``) and
passes them to ``flow/scripts/liberty_splice.py --no-arcs`` in both modes.
The script leaves these ports out of the splice, deletes every timing group in
their pin groups and keeps the rest of the group (direction, capacitance,
transition limit). It then fails if a listed pin still has a timing group or
any timing group anywhere is related to it, and it marks the model with a
header line. The reset pins are spliced as before.

We ran the model step the way ``make handoff-models`` calls it, with our own
folders and four threads (``make -n handoff-models PNR_THREADS=4`` printed
the command, with the router named by ``PNR_EXE`` in tools/)::

   make --no-print-directory -f /opt/orfs/flow/Makefile -f /work/main/flow/orfs.mk \
     DESIGN_CONFIG=/work/main/flow/config.mk PROJECT_DIR=/work/main WORK_HOME=/work/main/build/views_se/work \
     TECH_DIR=/work/main/build/tech PNR_NETLIST=/work/main/build/synth/guadiana_ioc.v \
     PNR_SDC=/work/main/constraints/flow.sdc NUM_CORES=4 OPENROAD_EXE=$(PNR_EXE) \
     -f /work/main/flow/models.mk guadiana-models MODELS_DIR=/work/main/build/views_se/models \
     MODEL_DB=/work/main/build/way_disable/pnr/results/asap7/guadiana_ioc/base/9_way_disable.odb \
     MODEL_SPEF_SLOW=/work/main/build/signoff/guadiana_ioc_way_disable/parasitics/SS.spef \
     MODEL_SPEF_TYP=/work/main/build/signoff/guadiana_ioc_way_disable/parasitics/TT.spef \
     MODEL_SPEF_FAST=/work/main/build/signoff/guadiana_ioc_way_disable/parasitics/FF.spef

We pointed ``WORK_HOME`` at our own folder instead of ``build/pnr``, which
the models target does not read. The step took 2 min 34 s and printed for the
shift models::

   liberty_splice: /work/main/build/views_se/models/guadiana_ioc_shift_slow.lib: arcs of core_rst_n, reg_rst_n taken from /work/main/build/views_se/models/ideal/guadiana_ioc_shift_slow.lib; 2 timing groups of scan_en dropped, none left

and ``0 timing groups of scan_en dropped, none left`` for the functional
models. The same command with the committed scripts, into
``build/views_se/models_before``, gave ``arcs of core_rst_n, reg_rst_n,
scan_en taken from ...`` for the three shift models, which is the fault this
change removes.

The new models differ from those of the committed step only where intended.
The functional models differ in the header line alone, and the shift models
in the header, the two ``scan_en`` timing groups and the ideal-clock table
template they used. The reset pins' arcs are byte for byte the same.

The new shift models hold ``scan_en`` as follows (``build/views_se/models``).

======  ===============  =========================  ===================
corner  capacitance, fF  arcs on or to ``scan_en``  SHA-256
======  ===============  =========================  ===================
slow    2.8868           none                       ``d21aafb4aa22...``
typ     2.9163           none                       ``a32c0ee5148d...``
fast    2.9642           none                       ``c13920e48b7b...``
======  ===============  =========================  ===================

The capacitances are those of the 1.2 models. The arcs that the committed
step would have shipped were 482.27 ps (``core_clk``) and
469.78 ps (``reg_clk``) for a rising ``scan_en`` at the sharpest transitions
at the slow corner.

To see the step fail, we copied the ideal-clock shift model, added to
``scan_out[0]`` a copy of its first timing group related to ``scan_en``, and
ran the script on it (``build/views_se/splice_fault/splice_fault.log``)::

   $ python3 flow/scripts/liberty_splice.py clean.lib ideal.lib --sdc shift.sdc --no-arcs scan_en
   liberty_splice: clean.work.lib: arcs of core_rst_n, reg_rst_n taken from ideal.lib; 2 timing groups of scan_en dropped, none left
   exit 0
   $ python3 flow/scripts/liberty_splice.py planted.lib ideal.lib --sdc shift.sdc --no-arcs scan_en
   liberty_splice: arcs left in planted.work.lib: line 137265 is related to scan_en
   exit 1

The recipe exits on that status, so the step stops there.

Arcs changed against 1.2
------------------------

We compared every timing group of the new models with the 1.2 models in
``build/models`` (which match ``runs/handoff_manifest_1.2.tsv``), table entry by
table entry, with a one-off script kept with its output in
``build/views_se/compare``. Each model has 5,080 timing groups, as in 1.2, because
the 1.2 shift models had no ``scan_en`` arc either. The functional models
changed in no arc, and the shift models in three, each by less than 4 ps.

======  ==============  ============  ===========================  ==============
corner  port            clock         arc                          largest change
======  ==============  ============  ===========================  ==============
typ     ``reg_rst_n``   ``reg_clk``   setup, falling data table    +3.64 ps
fast    ``core_rst_n``  ``core_clk``  setup, falling data table    +0.16 ps
fast    ``core_clk``    ``core_clk``  minimum pulse width, fall    +0.23 ps
======  ==============  ============  ===========================  ==============

For example, the first entries of the falling table of ``reg_rst_n`` at typ
went from ``51.28, 53.04, 54.81`` to ``54.92, 56.68, 58.45`` ps. All three
are on the pessimistic side. We did not trace which paths moved them.

We expected the setup and hold arcs of the functional inputs to change,
because the shift mode now also times the functional D paths. They did not,
and the reason is in the ASAP7 library. ``SDFHx1_ASAP7_75t_R`` has setup and
hold checks on ``D`` with ``when : "(!SE * SI)"`` and ``"(!SE * !SI)"`` but
also one of each without a condition, and the ICG cells have the same on
``ENA`` beside those with ``when : "!SE"``. Holding ``scan_en`` at 1 can
switch off only the conditional checks, so the 1.2 shift models already timed
every functional D and enable path at the shift period. The unchanged arcs
show that the conditional checks add nothing beyond the unconditional ones.

Views check
-----------

The views check used to key each model figure by port and arc only. When a
port had arcs to two clocks, the comparison against sign-off kept the larger
figure of the two, so an optimistic arc to one clock could hide behind the
other. It now keys every figure by clock first.

- ``scripts/view_timing.tcl`` times every input once more for each clock,
  with ``set_false_path -to`` the other clocks, and takes the cut off again
  with ``unset_path_exceptions``. Outputs are keyed by their launching clock,
  which the paths already carry.
- ``scripts/check_view_timing.py`` compares setup, hold, clock-to-output and
  insertion per clock, port and arc. It also checks that the worst of the
  per-clock figures gives back the figure of the pass over all clocks, so a
  cut that stayed on or a pass that timed nothing fails the check
  (``inputs by clock``). The report gets a ``clock`` column at the end.
- ``scripts/check_views.py`` requires every (port, clock, arc type) in every
  corner and orders clock-to-output fast < typ < slow for every output of
  every clock, where it used to look at ``core_clk`` alone. It counts the
  ports with arcs to two clocks.
- Both scripts take ``--no-arcs`` (``VIEWS_NO_ARCS = scan_en`` in
  ``scripts/checks.mk``). ``check_views.py`` fails if the pin is missing or
  has or is related to any arc in any corner. ``check_view_timing.py`` fails
  if the model's Liberty has such an arc or if the wrapper session gives the
  port a figure over the 2 ps limit. A bound from a pin without arcs ends at
  the model's pin, so the wrapper's figure is 0.00 ps there, and the reference
  figures are only reported.

The first version took those 0.00 ps figures for arcs and failed the new
models on ``scan_en`` in all six shift comparisons. That is why the check now
reads the Liberty for the arcs and holds the wrapper to the limit only.

The run asked for, ``make views-check VIEWS_DIR=build/way_disable/pnr/final
VIEWS_MODELS=build/views_se/models VIEWS_SIGNOFF=build/signoff/guadiana_ioc_way_disable
CHECK_DIR=build/views_se/checks``, passed (``build/views_se/views_check_signoff.log``).
That sign-off folder was written before ``dca6f3b``, so its shift timing holds
``scan_en`` at 1, while the flat reference sessions read the current
``constraints/shift.sdc``. Its anchor compares only the slacks that sign-off
printed, and those did not change. We therefore also ran sign-off's slack
check on the committed SDC (``signoff run signoff/guadiana_ioc_way_disable.toml
--only slack -j 4 --out build/views_se/so_slack``, PASS 36 of 36 in 8 min 10 s)
and ran the views check against it with ``VIEWS_SIGNOFF=build/views_se/so_slack
CHECK_DIR=build/views_se/checks_so``. That also passed. Its shift anchor
compared 23,122 port slacks at SS instead of 10,493. The difference of 12,629
is the paths from ``scan_en`` to the 12,571 scan flops and 58 clock gates.
The first run took 15 min 34 s with four threads. The logs kept are of a rerun
after the last change to the check's messages, which reused the flat sessions
(1 min 20 s). Lines from ``build/views_se/views_check_so.log``, the first
three from both the functional and the shift models::

   PASS no_arcs_scan_en: scan_en in slow, fast, typ: pin kept, no arc on it or to it
   PASS lib_arcs: 5076 arcs, each in every corner; ports with arcs to two clocks: 0
   PASS clock_to_output: 1150 of 1150 output arcs with fast < typ < slow late clock-to-output (core_clk 1116, slow minus fast 208.7 to 381.9 ps, reg_clk 34, slow minus fast 151.4 to 279.8 ps)
   PASS shift SS port slacks: 23122 of sign-off's slacks with a port as start or end compared, largest difference 0.0005 ps
   PASS shift SS at the pins flat inputs by clock: 2773 input arcs, largest difference from the pass over all clocks 0.0000 ps; inputs captured by two clocks: 1 (scan_en), launched by another clock: 0
   PASS shift SS at the pins ports without arcs: scan_en listed; in the model's Liberty no arc of them, 0 wrapper figures over 2 ps
   PASS shift SS at the pins arcs: 5076 compared clock by clock, 0 optimistic by more than 2 ps; held: none
   PASS view timing against sign-off in 60 s

The reference figures of ``scan_en`` are what the block takes of the 1.0 ns
bound, data delay plus setup at the ``SE`` pins, at the pins
(``build/views_se/checks_so/view_timing/view_timing.tsv``).

======  ===============  ===============
corner  ``core_clk``     ``reg_clk``
======  ===============  ===============
SS      494.82 ps        479.27 ps
TT      376.58 ps        361.67 ps
FF      311.02 ps        297.70 ps
======  ===============  ===============

Before and after
----------------

The committed check scripts (``afa907e``, copied to ``build/views_se/head``)
and the new ones, on three sets of shift models. The sign-off part ran for
shift at SS only, against ``build/signoff/guadiana_ioc_way_disable``, with the
flat sessions of each script reused between its runs. Logs are in
``build/views_se/checks_lib/shift_liberty.log`` and ``build/views_se/fault``.

.. list-table::
   :header-rows: 1

   * - shift models
     - committed check
     - new check
   * - committed step (``build/views_se/models_before``)
     - Liberty PASS, sign-off PASS
     - Liberty FAIL (``no_arcs_scan_en``), sign-off FAIL (ports without arcs)
   * - new step (``build/views_se/models``)
     - Liberty PASS, sign-off FAIL (``scan_en`` setup +494.82 ps)
     - Liberty PASS, sign-off PASS
   * - committed step, ``scan_en`` to ``reg_clk`` 40 ps lower at slow
     - sign-off PASS
     - sign-off FAIL (``scan_en`` setup ``reg_clk`` +34.07 ps)
   * - committed step, ``scan_en`` to ``reg_clk`` removed at slow
     - Liberty PASS
     - Liberty FAIL (``lib_arcs``)

The committed check failed the correct models, because it read a port
without an arc as an arc of 0 ps against sign-off's 494.82 ps
(``old_new_models.log``)::

   FAIL shift SS at the pins arcs: 5077 compared, 1 optimistic by more than 2 ps, worst 494.82 ps on scan_en setup; held: none

Planted faults
--------------

The first fault shows why the comparison is now by clock. We took the slow
shift model of the committed step, whose ``scan_en`` has arcs to both clocks,
and lowered every entry of the ``reg_clk`` arc by 40 ps
(``build/views_se/fault/plant.py``). The unplanted copy passes both checks
with ``scan_en`` 9.06 ps (``core_clk``) and 5.93 ps (``reg_clk``) pessimistic
at the pins. Without ``--no-arcs``, so that only the comparison is judged::

   $ python3 scripts/check_view_timing.py --signoff build/signoff/guadiana_ioc_way_disable \
       --models build/views_se/fault/models --platform /opt/orfs/flow/platforms/asap7 \
       --out build/views_se/fault/new_view_timing --threads 2 --bound-with-driver --modes shift --corners SS
   FAIL shift SS at the pins arcs: 5078 compared clock by clock, 1 optimistic by more than 2 ps, worst 34.07 ps on scan_en setup reg_clk; held: none
   FAIL shift SS with the driver arcs: 5078 compared clock by clock, 1 optimistic by more than 2 ps, worst 33.91 ps on scan_en setup reg_clk; held: none
   FAIL view timing against sign-off in 15 s: 2 failed (shift SS at the pins arcs, shift SS with the driver arcs)

The committed script on the same copy passed (``old_models.log``), because
the 503.88 ps arc to ``core_clk`` stood for the port::

   PASS shift SS at the pins arcs: 5077 compared, 0 optimistic by more than 2 ps; held: none

The second fault is a ``scan_en`` arc in a shift model. The new check on the
unplanted models of the committed step, with ``--no-arcs scan_en``
(``new_base_no_arcs.log``), failed::

   FAIL shift SS at the pins ports without arcs: scan_en listed; in the model's Liberty timing groups on scan_en, 2 wrapper figures over 2 ps (scan_en setup core_clk 503.88 ps, scan_en setup reg_clk 485.21 ps)

and the Liberty part on the same models gave
``FAIL no_arcs_scan_en: ... slow 2 timing groups on scan_en; fast 2 ...; typ 2 ...``.
With the ``reg_clk`` group also removed from the slow model alone, it gave
``FAIL lib_arcs: ... only in some corners: scan_en setup_rising reg_clk (in fast, typ)``,
which the committed script passed.

The third fault is for the per-clock passes. In a copy of the SS folder we
lowered the required time of ``csr_req`` (rise, late) in the ``reg_clk``
pass of the reference at the pins by 10 ps (``split.log``)::

   FAIL shift SS at the pins flat inputs by clock: 2773 input arcs, largest difference from the pass over all clocks 10.0000 ps; inputs captured by two clocks: 1 (scan_en), launched by another clock: 0
   FAIL shift SS at the pins arcs: 5076 compared clock by clock, 1 optimistic by more than 2 ps, worst 9.65 ps on csr_req setup reg_clk; held: none

Not checked
-----------

- No ``make handoff-models`` or ``make handoff`` was run, so no package or
  manifest holds the new models.
- The sign-off part of the before-and-after table and the planted faults ran
  for shift at SS only.
- No input of either mode is captured by two clocks other than ``scan_en`` in
  shift, and no input is launched by one clock and captured by the other, so
  the per-clock comparison changed no verdict on the real models. Its figure
  for such a crossing would use the launching clock's period, as before.
- We did not trace why the three reset and pulse width arcs moved.
- The ideal-clock models in ``ideal/`` keep their ``scan_en`` arcs. They are
  intermediate files, and the package takes only the models beside them.
- Each flat session now takes two more timing passes. The flat sessions took
  220 to 321 s each in the run against ``build/views_se/so_slack``.
