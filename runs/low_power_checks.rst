Own checks on the release 1.3 layout
====================================

Release 1.3 lays out the 1.2 function again with a clock gate in front of
each SRAM macro and grouped gates on the rarely loaded flops. We hold the new
layout to the same project checks as the 1.2 level. ``make lp-own-checks``
(``eco/low_power/checks.mk``) builds the timing models on sign-off's
parasitics and then runs every check in ``LP_OWN_CHECKS`` through an ``lp-``
target, which calls the 1.2 check with the 1.3 files. Every check runs even
when one fails, and the target fails if any did. The two equivalence runs of
``tools/low_power.mk`` head the list and have their own record (Release 1.3
equivalence).

.. list-table::
   :header-rows: 1

   * - target
     - check
     - 1.3 inputs
   * - ``lp-reset-x-check``
     - ``reset-x-check``
     - the RTL copy of ``make lp-src``
   * - ``lp-scan-check``
     - ``scan-check``
     - routed netlist, chain report after the clock tree's reordering
   * - ``lp-scan-enable-check``, ``lp-mode-hold``
     - ``scan-enable-check``, ``mode-hold``
     - sign-off's run of the low-power level
   * - ``lp-slvt-check``
     - ``slvt-check``
     - final DEF
   * - ``lp-pnr-check``
     - the flow's layout check, with the macro clock drivers
     - clock tree DEF and final DEF
   * - ``lp-stage-margins``
     - ``scripts/stage_margins.tcl``, 80, 50, 25 and 0 ps
     - the 1.3 flow's stage reports
   * - ``lp-rc-correlate``
     - ``rc-correlate``
     - 1.3 clock tree database, guides and routed DEF, with the 1.3 settings
   * - ``lp-abstract-check``, ``lp-views-check``
     - ``abstract-check``, ``views-check``
     - final folder, models in ``build/low_power/models``, sign-off's run

``pnr-margins`` writes the 1.0 record in runs/, so ``lp-stage-margins``
calls its script with a file of its own under ``build/low_power/checks``.
``make lp-handoff`` and ``make lp-handoff-check`` build and check the 1.3
package in ``build/low_power/handoff``. Where a 1.2 check named a file that
no variable could change, a variable now holds it with the old file as its
default: ``VIEWS_RTL`` (``scripts/checks.mk``), ``MODELS_LAYOUT``
(``scripts/handoff.mk``), and ``RC_CONFIG`` and ``RC_FLOW_MAKE``
(``flow/rc/rc.mk``), so the 1.2 checks expand as before.

Layouts
-------

The 1.3 flow was still changing while we ran, so the checks met two
layouts. Both runs of the flow are in run record Release 1.3 layout flow.
Nothing was built for our runs, and the stage sums of each layout were
current when we read it.

.. list-table::
   :header-rows: 1

   * - layout
     - routed DEF (sha256)
     - made by
     - what we ran on it
   * - first run
     - ``862f675b35ae``
     - the flow's first run in the working tree of ``09380e8``, finished
       at 13:12
     - every check; sign-off's run of 13:55 read this DEF and GDS
   * - second run
     - ``69a5d35ea7fe``
     - ``make lp-pnr-views`` at 15:26 from the flow as committed in
       ``4a38cd7``
     - the checks that need no sign-off run

The first layout's files were overwritten by the second, so its figures
cannot be made again from the build folder.

Results
-------

Sign-off's run of the first layout ended ``SIGNOFF FAIL`` on two checks
that are not ours. The faults check found no bench item that failed with
``merge_gate_closed`` or ``walk_tag_gate_closed`` applied, and the record
check could not run, since ``runs/signoff.csv`` had no row of the level.
That run was started by a ``make -n signoff``, which runs the recipe's
sign-off command because the recipe also calls make, and the faults' ``make
lp-src`` inherited the dry-run flag and rebuilt nothing, so the bench ran on
the unfaulted copy. Run alone (``--only faults``) and in the record run of
the second layout, both faults failed the bench as planted. Its slack and
electrical checks passed, with setup +73.3 ps at SS, hold +8.3 ps at FF and
59.6 mW against the 62.0 mW goal.

.. list-table::
   :header-rows: 1

   * - check
     - 1.2.1 (run record Release 1.2.1)
     - 1.3, first run
     - 1.3, second run
   * - reset-x
     - PASS
     - PASS, 750 ``core_clk`` and 82 ``reg_clk`` samples
     - PASS, the same
   * - scan shift and capture
     - PASS, 17 chains, 12,571 flops, 926 shift cycles
     - PASS, 17 chains, 12,571 flops, 921 shift cycles; capture 4,452 and
       65 flops clocked, 0 mismatches
     - PASS, the same figures
   * - ``scan_en`` tree
     - PASS, +500.9 ps, slew 156.9 ps, load 28.9 fF, 596 repeaters
     - PASS, +548.2 ps (latest arrival 373.9 ps), slew 152.3 of 320 ps,
       load 41.6 of 92.2 fF (FF), 769 repeaters to 12,697 ``SE`` pins
     - not run
   * - SLVT share, at most 35%
     - PASS, 5.2%
     - PASS, 8,089 of 72,855 cells, 11.1%
     - PASS, 7,513 of 72,797 cells, 10.3%
   * - layout check
     - PASS, 9 of 9
     - PASS, 10 of 10 on each DEF
     - PASS, 10 of 10 on each DEF, 874 ``scan_en`` repeaters
   * - stage margins
     - PASS, +115.8, +56.9, +39.9, +46.8 ps (1.0 flow)
     - **FAIL**, +108.7, +49.3, +46.3, +62.1 ps
     - PASS, +108.7, +51.6, +45.7, +69.5 ps
   * - RC correlation
     - PASS, 99.4%, WNS 12.7 ps apart (1.0 flow)
     - **FAIL**, 98.0%, WNS +68.0 and +44.4 ps, 23.6 ps apart
     - **FAIL**, 96.1%, WNS +69.6 and +45.3 ps, 24.3 ps apart
   * - abstract
     - PASS, 6 of 6
     - PASS, 6 of 6
     - PASS, 6 of 6
   * - models against sign-off, 2 ps
     - PASS, worst +1.14 ps at the pins, +0.93 ps with the driver
     - PASS, 0 of 5,076 arcs over 2 ps in each mode and corner, worst
       +1.54 and +1.47 ps (``dev_rsp_data[333]``, late at SS)
     - not run
   * - views, both modes
     - PASS, 14 of 14 each
     - PASS, 14 of 14 each
     - not run
   * - mode hold
     - same ten endpoints in both modes, from +8.1 ps
     - same ten endpoints in both modes, from +8.3 ps
     - not run

The layout check reads 12 SRAM clock pins, each the one load of an
``ICGx8DC_ASAP7_75t_R`` on ``core_clk``, and the die, pins, macros, keep-outs
and M7 reservation as in 1.2. The ``scan_en`` tree now reaches 126 clock
gates where 1.2 had 58, and its depth went from 2 to 13 stages to 5 to 18.

The misses printed:

.. code-block:: text

   first run
   MISS after clock tree: WNS +49.3 ps against a margin of 50 ps (worst by group:
     bounded +209.4, core_clk +49.4, reg_clk +5444.3)
   within 5% 980 (98.0%, at least 95% needed)
   wns extracted 68.0 ps, estimated 44.4 ps, difference -23.6 ps (at most 15 ps)

   second run
   within 5% 961 (96.1%, at least 95% needed)
   wns extracted 69.6 ps, estimated 45.3 ps, difference -24.3 ps (at most 15 ps)

Stage margin after the clock tree
---------------------------------

On the first layout the worst path after the clock tree runs from the input
``host_rsp_valid`` to the enable of
``u_host_tracker.g_fill_buffer[1].u_fill_gate``, a clock gate of 1.0. The
input's budget of 570 ps starts from the clock at the register nearest the
mean of ``core_clk``, while the gate's own clock pin hangs three buffers
below the root. We timed the worst path into the same enable on the 1.0 and
1.3 clock tree databases in the router, with the stage's placement
estimate. The sessions gave back each report's WNS (+56.9 and +49.3 ps). In
1.0 that path starts at ``host_rsp_op``.

.. list-table::
   :header-rows: 1

   * - path at SS
     - 1.0 tree
     - 1.3 tree, first run
     - slack change
   * - clock at the input's reference register
     - 347.2 ps
     - 373.2 ps
     - −26.0 ps
   * - data path from the pin to ``ENA``
     - 161.0 ps
     - 179.5 ps
     - −18.5 ps
   * - clock at the gate's ``CLK``
     - 116.9 ps
     - 136.4 ps
     - +19.5 ps
   * - gate setup
     - 66.1 ps
     - 72.2 ps
     - −6.1 ps
   * - slack
     - +80.6 ps
     - +49.3 ps
     - −31.3 ps

The registers are clocked later in 1.3 because the new gates put 2,140 more
flops behind a gate (11,615 of 12,571 against 9,475 of 12,567), and the mean
arrival of the gated flops went from 347.7 to 372.0 ps. The input's budget
moves with that mean, and the gate gets back only the 19.5 ps of its own
short branch. The data path also carries the port buffer
(``BUFx4_ASAP7_75t_L``, 36.9 ps) that the 1.3 flow places by the port
isolation rule, which the 1.0 flow did not have at this stage. The second
run aims the repair after the tree at 55 ps, and the worst fill-buffer gate
enable then ends at +51.6 ps, so the check passes there with its margin of
50 ps unchanged.

RC correlation
--------------

Delays agree at 980 and 961 of the 1,000 worst endpoints (median +2.4% and
+0.9%). The WNS test fails on both layouts on the fill-buffer gate enables.
On the estimate they are the worst endpoints, while extraction gives them
25 to 30 ps more and on the first layout puts its worst slack on
``host_req_ready`` into ``u_csr_block.g_counter[2].count_high[8]``. We timed
the estimate's worst endpoint on both sets of parasitics, from the
correlation's own database and files.

.. list-table::
   :header-rows: 1

   * - ``host_rsp_valid`` to the fill gate enable
     - first run, ``[1]``
     - second run, ``[0]``
   * - clock at the input's reference register, estimated over extracted
     - 391.5 over 365.1 ps, −26.4 ps
     - 392.5 over 365.9 ps, −26.6 ps
   * - data path
     - 170.7 over 154.1 ps, −16.6 ps
     - 165.2 over 154.5 ps, −10.7 ps
   * - clock at the gate's ``CLK``
     - 140.5 over 125.4 ps, +15.1 ps
     - 137.1 over 122.6 ps, +14.5 ps
   * - gate setup
     - 71.7 over 69.4 ps, −2.3 ps
     - 72.1 over 69.3 ps, −2.8 ps
   * - slack
     - +44.4 against +74.7 ps
     - +45.3 against +70.8 ps

The RC record found that the fitted table prices clock nets about 19% high
on 1.0. On a path between registers that excess nearly cancels between
launch and capture. Here the launch carries the whole tree's excess (about
26 ps), because the input's budget follows the register mean, and the
capture only the excess of the gate's short branch. In 1.0 the worst
endpoint on the estimate also was a gate enable, but from an SRAM pin,
whose launch clock shares part of the excess. On the first layout the data
path adds 16.6 ps, 10.8 ps of it on ``remap28061`` and ``remap28062``, which
the repair at global route put in place of two cells of the tree stage. The
net between them carries 10.7 fF on the estimate against 8.0 fF in the
extraction. The clock terms alone come to about 12 ps, close to the 15 ps limit,
so the test will keep failing while an input drives a gate enable high in
the tree. Refitting the table, pricing the clock nets apart or moving that
enable off the gate is a change to the flow, and the table and the limit
were kept. The global route run again gave the flow's guide file byte for
byte on both layouts.

Scan capture on a bad copy
--------------------------

``make scan-check-capture-damaged`` with the first layout's netlist and
chain report ties the ``SE`` pin of flop 200 of chain 5 high, which in 1.3
is ``u_dev_port.g_entry[3].data_q[117]``. The check passed that copy, so the
damaged target failed (``captures missed: none``). The flop sits behind its
entry's ``u_entry_gate``, which is closed in the capture, so it is not
clocked and its ``SE`` pin goes unseen. That is the limit the README lists
under What is open. With the fault on flop 198 (``CAPTURE_FAULT="5 198"``,
``u_dev_port.dev_rsp_data[91]``) the check failed as planted:

.. code-block:: text

   FAIL capture on core_clk: 12571 flops compared, 4452 clocked, 2059 took a new value, 1 mismatch
     chain 5 place 198 (u_dev_port.dev_rsp_data[91]$_DFF_P_): unloaded 0, expected 1
   scan-check-capture-damaged: PASS (the capture on core_clk missed at chain 5 place 198 alone, as planted)

The chain report is the same file in both runs. The damaged target still
names flop 200, which was picked on the 1.2 chains.

Models and package
------------------

``make lp-models`` wrote both modes' models at SS, TT and FF in 151 s, on
the first layout's ``7_eco.odb`` and sign-off's extraction (one SPEF,
``71fd651c11f7``, for all three corners). The views check above ran on
them in 1,068 s. ``make lp-handoff`` ran after the flow had written the
second layout, so it rebuilt the models on the new database with the old
run's SPEF, and the manifest step then refused the package:

.. code-block:: text

   handoff_manifest: sign-off's run does not serve this package: the report read a different DEF
     (sha256 862f675b35ae, package 69a5d35ea7fe)

We removed those models and the partial package. ``runs/handoff_manifest.tsv``
is still the 1.2.1 package.

Not run
-------

The ``scan_en`` tree, the views, the models, mode hold and the package need
a sign-off run of the second layout, which ``build/signoff`` does not hold
yet. ``lp-own-checks`` was not run as one target, only each of its checks,
and the equivalence runs were not run by us. The lines of every run are in
``build/low_power/checks``, those of the first layout under
``run1_862f675b``.
