RC correlation on the 1.3 layout
================================

The flow's second measured result, global route against extraction, fails on
the 1.3 layout. It needs 95% of the 1,000 worst endpoints within 5% and the
two WNS figures within 15 ps. The first two runs below use the 1.3 flow's
databases of its second run (routed DEF ``69a5d35ea7fe``), and all three use
``make lp-rc-correlate``,
which repeats the flow's global route with the 1.3 settings and gave the
flow's own guide file back byte for byte.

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

The next attempt prices clock nets apart from signal nets in the global
route estimate of the 1.3 flow, from the fit's clock rows, and measures the
correlation and the stage margins again on the layout it gives.
