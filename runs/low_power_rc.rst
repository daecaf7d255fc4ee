RC correlation of the 1.3 flow
==============================

The flow's second measured result, global route against extraction, needs
95% of the 1,000 worst endpoints within 5% and the two WNS figures within
15 ps. Every run below uses ``make lp-rc-correlate``, which repeats the
flow's global route with the settings of the run and gave the flow's own
guide file back byte for byte, unless it says that only the estimate was
read again.

Release 1.3.3: a table of the 1.3 flow's own
--------------------------------------------

Up to release 1.3.2 the 1.3 flow estimated with the table fitted on the 1.0
layout (``flow/rc/fitted_rc.tcl``). The layout that the placement latency
of the input-enabled clock gates gave (run record Release 1.3.3: placement
latency of the clock gates that input ports enable, attempt 1, routed DEF
``96880e7746f0``) failed the WNS test with it, on the release run of
``1eaab97``:

.. code-block:: text

   table flow/rc/fitted_rc.tcl
   within 5% 970 (97.0%, at least 95% needed)
   wns extracted 75.1 ps, estimated 47.6 ps, difference -27.5 ps (at most 15 ps)
   result FAIL

Both figures are the fill-buffer 1 enable. The estimate puts the register
that the input's budget counts from 26.7 ps late and the gate, three
buffers below the root, 11.9 ps late, and the data path 11.4 ps (6.5%)
long. Over the 1,000 endpoints the estimated data paths were 2.2% longer
than extracted on average, and its slacks 17 to 19 ps lower (14 ps on
1.3.2), so the WNS test passes only when the extracted worst path happens
to be one that the estimate prices well, as ``host_snp_rsp_ready`` into an
event counter was on 1.3.1 and 1.3.2.

The 1.0 table is the least squares fit of each net's capacitance and
resistance in fF and ohms, which the few long nets decide. Against the
extraction of that layout it prices the wire of nets under 5 µm, two thirds
of the signal nets and most of a logic path, 11.5% high, nets of 5 to 10 µm
5.6% high, and nets over 50 µm about 3% low (signal nets, estimated over
extracted wire capacitance by Steiner length). Clock nets come out 17% high
in capacitance and 5% in resistance (``make lp-rc-clock-fit`` on that
layout: 0.8532 and 0.9471).

``flow/rc/fit_rc.py`` now takes ``--error root`` or ``relative``, which
divide each net's error by the square root of its extracted value or by the
value itself, with floors of 0.2 fF and 20 ohm. ``make lp-rc-fit`` fits the
1.3 flow's table, ``eco/low_power/fitted_rc.tcl``, on the extraction of the
1.3 layout as it stands, with ``--error root``. The committed table comes
from the layout above. The 1.3 flow takes it in every stage that
estimates, and the 1.0 flow keeps its own, so the rebuilds of 1.0 to 1.2
are unchanged. Its fit explains 92.2% of the spread of net resistance and
97.5% of capacitance.

Tables read on the layout above, the estimate alone repeated (a scratch
copy of ``flow/rc/correlate.tcl`` on that run's databases and extraction):

.. list-table::
   :header-rows: 1

   * - table
     - within 5%
     - WNS extracted, estimated
   * - 1.0 table (the flow's up to 1.3.2)
     - 97.0%
     - +75.1, +47.6 ps, 27.5 apart
   * - absolute fit on this layout
     - 96.9%
     - +75.1, +46.9 ps, 28.1 apart
   * - 1.0 table with clock nets priced apart (``eco/low_power/clock_rc.tcl``)
     - 97.0%
     - +75.1, +55.9 ps, 19.1 apart
   * - relative fit on this layout
     - 97.5%
     - +75.1, +63.4 ps, 11.6 apart
   * - root fit on this layout
     - 97.0%
     - +75.1, +53.8 ps, 21.3 apart

A table read on a layout that another table made does not give what the
check measures: the flow repairs to its own estimate, so another table sees
paths that the flow never looked at. Read on the layout that the relative
fit made, the 1.0 table gave +8.6 ps against +59.0 ps. So each fit was
then run through the flow from an empty folder (``make lp-pnr-final`` and
``make lp-rc-correlate`` into folders of their own, 6 threads):

.. list-table::
   :header-rows: 1

   * - table in the flow
     - stage margins (80, 50, 25, 0 ps)
     - within 5%
     - WNS extracted, estimated
     - result
   * - relative fit (``build/lp_a3``, working tree of ``1eaab97`` with the
       table)
     - +106.7, +58.8, +47.9, +39.9 ps
     - 94.8%
     - +59.0, +47.8 ps, 11.2 apart
     - FAIL on the share
   * - root fit (``build/lp_a4``, the flow of ``ba49a40``)
     - +106.7, +55.9, +57.3, +58.2 ps
     - 99.1%
     - +63.3, +54.5 ps, 8.8 apart
     - PASS

With the relative fit the estimate was 1.4% short on average, and the 52
endpoints outside 5% were all short, most of them long nets from a data
slice's overlay register to its SRAMs' write data. The root fit lies
between the two, and the flow keeps it. The release run of ``d65dcc3``
rebuilt that layout byte for byte (routed DEF ``2c6d0bd96e5f``), and its
``make signoff`` gave the same figures:

.. code-block:: text

   table /work/rel15/eco/low_power/fitted_rc.tcl
   endpoints 1000
   within 5% 991 (99.1%, at least 95% needed)
   wns extracted 63.3 ps, estimated 54.5 ps, difference -8.8 ps (at most 15 ps)
   group core_clk worst slack extracted 63.3 ps, estimated 54.5 ps, difference -8.8 ps
   result PASS

The table was fitted on the layout of ``1eaab97`` and is judged on the one
it gave, which differs; it was not fitted again on the latter.

Earlier layouts
---------------

In this section the committed flow and table are those of releases 1.3 to
1.3.2, which estimated with the 1.0 table.

On the 1.3.2 layout (routed DEF ``eff40c5a7a13``), which the committed
flow built from the 1.3.2 RTL with the 1.0 table, it passes, closer to the
WNS bar than on 1.3.1:

.. code-block:: text

   table flow/rc/fitted_rc.tcl
   endpoints 1000
   within 5% 989 (98.9%, at least 95% needed)
   wns extracted 58.4 ps, estimated 46.8 ps, difference -11.6 ps (at most 15 ps)
   group core_clk worst slack extracted 58.4 ps, estimated 46.8 ps, difference -11.6 ps
   result PASS

On the 1.3.1 layout (routed DEF ``5c53716e7087``) it passed as well:

.. code-block:: text

   table flow/rc/fitted_rc.tcl
   endpoints 1000
   within 5% 993 (99.3%, at least 95% needed)
   wns extracted 66.0 ps, estimated 60.5 ps, difference -5.5 ps (at most 15 ps)
   group core_clk worst slack extracted 66.0 ps, estimated 60.5 ps, difference -5.5 ps
   result PASS

It failed on the 1.3 layout, and the rest of this record is about that
layout. The first two runs below use the 1.3 flow's databases of its second
run (routed DEF ``69a5d35ea7fe``). Three different attempts, each from a
cause read in the paths, did not bring it within the bars, so the miss stood
in ``signoff/pending`` for release 1.3, which went on from the layout of the
committed flow, the first row's. The 1.3.1 and 1.3.2 layouts pass with no
change to the flow's estimate, so whether the check passes depends on the
layout's worst paths as well as on the table.

.. list-table::
   :header-rows: 1

   * - table
     - within 5%
     - WNS extracted, estimated
     - result
   * - ``flow/rc/fitted_rc.tcl``, fitted on 1.0 (the table the flow uses)
     - 961 (96.1%)
     - +69.6 ps, +45.3 ps, 24.3 ps apart
     - FAIL
   * - the same fit run on the 1.3 layout (``make rc-fit`` into
       ``build/low_power/rc_refit``, not committed)
     - 940 (94.0%)
     - +69.6 ps, +43.9 ps, 25.7 ps apart
     - FAIL
   * - the committed table, on a layout whose tree was built without the
       non-default rule (``CTS_TOOL_ARGS="-max_skew 30 -apply_ndr none"`` on
       the command line, into ``build/low_power/pnr_ndr``)
     - 981 (98.1%)
     - +71.3 ps, +47.4 ps, 23.9 ps apart
     - FAIL
   * - the committed table with clock nets priced apart at global route
       (``LP_CLOCK_RC=1``), on the layout that the flow gave with it
       (routed DEF ``0db264c81975``, ``build/low_power/pnr`` of that run,
       kept as ``build/low_power/pnr_clock_rc``)
     - 950 (95.0%)
     - +64.3 ps, +33.4 ps, 30.9 ps apart
     - FAIL
   * - the same estimate on the first row's layout (not a result of the
       flow, which estimated that layout with the committed table)
     - 961 (96.1%)
     - +69.6 ps, +56.0 ps, 13.6 ps apart
     - (PASS)

The refit moves every layer by less than 8% (M2 capacitance 0.1615 to
0.1745 fF/µm, M6 resistance 13.0 to 14.6 Ω/µm, clock wires 0.1534 to
0.1585 fF/µm), and it fits the 1.3 nets about as well as the 1.0 table fitted
1.0 (capacitance R² 0.976, median error 9.1%). It makes the test worse, so a
refit alone does not mend it, and the committed table stays.

The estimate's worst endpoints are the enables of the host tracker's fill
buffer gates, reached from ``host_rsp_valid``. The input's budget starts at
the clock of the register nearest the ``core_clk`` mean, and the gate is
clocked three buffers below the root. The table prices clock nets about 19%
high, so the estimate puts the whole tree's excess (about 26 ps) on the
launch and only the gate's short branch (about 15 ps) on the capture, while
a path between registers loses most of it between the two. In 1.3 more
flops sit behind gates (11,615 of 12,571 against 9,475), so the register
mean moved later and these enables became the worst endpoints of the
estimate, as the run record Own checks on the release 1.3 layout shows.

The tree's non-default rule doubles the clock wires' spacing, which the
per-layer table does not know, so the third run built the tree without it.
More endpoints then agree (98.1%), but the WNS figures stay 23.9 ps apart on
the same enables, so the spacing is not what the estimate misses there. That
run's margins were +108.7, +51.6, +47.0 and +68.1 ps. It was a trial, and
the committed flow keeps the rule.

Clock nets priced apart
-----------------------

The third attempt prices clock nets apart from signal nets in the
global-route estimate, as the placement estimate already does with
``set_wire_rc -clock``. The fit extracted the first row's layout, repeated
its global route and priced each net with the committed table from the
lengths that the estimate counts (``eco/low_power/fit_clock_rc.py``). It
ran as ``make rc-extract rc-estimate`` with the 1.3 variables and the
script by hand; ``make lp-rc-clock-fit`` now holds those steps:

.. code-block:: text

   nets     count    wire_um  R ext/est  C ext/est  R median err  C median err
   clock     2699    82907.9     0.9363     0.8565         +3.9%        +21.0%
   signal   72698  1025000.8     1.0137     1.0013         -2.3%         -0.6%

The table prices signal nets right and clock nets 17% high in capacitance
and 6% in resistance. ``eco/low_power/clock_rc.tcl`` multiplies every clock
net's resistance and capacitance by those two ratios
(``eco/low_power/clock_rc_scale.tcl``) after each global-route estimate: it
writes the estimate of each corner as SPEF, scales the clock nets' part and
reads that part back. With ``LP_CLOCK_RC=1`` the 1.3 flow uses it as its
``LAYER_PARASITICS_FILE`` and the correlation uses it as the estimate; the
flow logged ``FLW-1342`` for 2,700 clock nets at each of the three
estimates of its global-route stage.

On the first row's layout the new estimate moves the worst endpoints as
foreseen: the fill-buffer gate enables come within 14.8 ps of extraction
and the WNS figures within 13.6 ps (last row). The flow run with it
(``make lp-pnr-views LP_CLOCK_RC=1``, clock tree onwards, into the same
folder, which was then set aside) gave another layout, whose stage margins
were +108.7, +51.6, +33.4 and +57.9 ps, all met. Its correlation failed
further off. The estimate's worst endpoints there are
``u_xlat_table.down_pointer_q[4]`` to ``u_pipe_ctrl.p3_codeword[47,48,52]``,
data paths that the estimate puts 68 ps (8%) slower than extraction does:
seven nets along the path carry 9 to 32% more capacitance in the estimate
(16.9 against 14.3 fF on the first, 17.3 against 13.3 on a buffer's output).
On the first row's layout the same endpoints were reached from
``u_pipe_ctrl.p2_kind[2]`` within 3.6%. Why the global route of this run
prices those nets so high was not found; the signal nets as a whole agree
within 0.2% on the first row's layout. The layout of this run was not
signed off.

Outcome
-------

The three attempts left the WNS figures 25.7, 23.9 and 30.9 ps apart, so
for release 1.3 the miss was listed in ``signoff/pending`` under
``lp-rc-correlate`` with the first row's figures, the best of the committed
flow, and ``lp-own-checks`` reported it as open. On the 1.3.1 layout the
check passes, so the row is gone, and ``lp-own-checks`` would fail on it
again if it missed. That reading of the pending list was run on
bad inputs once each (``make lp-run-checks``): a listed check that passed
(``lp-stage-margins``, exit 2, "passed, but ... lists it: remove its row"),
a listed check that failed without writing ``result FAIL`` (the stage
margins against a 100 ps final margin, exit 2, "does not cover it"), and
the correlation with its row taken out (exit 2); with the row it printed
"OPEN, every failure is pending" and exit 0. Up to release 1.3.2 the
flow kept the 1.0 table and the non-default rule, with ``LP_CLOCK_RC`` off;
since 1.3.3 it takes its own table, and ``LP_CLOCK_RC=1`` still selects the
third attempt's estimate on the 1.0 table.
