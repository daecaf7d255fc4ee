Scan enable in the shift mode
=============================

Release 1.2 held ``scan_en`` at 1 by case analysis in the shift mode, so
the 596 buffers and inverters that carry it to every ``SE`` pin were timed
nowhere. The constant also kept the timer from propagating a slew along the
tree, so its nets were not held to Liberty's limits either. From 1.2.1 the
shift constraints leave ``scan_en`` free and bound it like the reset pins:

.. code-block:: tcl

   set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en]
   set_false_path -hold -from [get_ports scan_en]

The tester changes ``scan_en`` only with both clocks stopped, so the bound
is a settle time before the next edge of either clock, counted from the pin
without the clock's latency, and there is no hold check. The functional mode
keeps it at 0. The layout is that of release 1.2. Every figure below is from
that layout, read from ``build/way_disable/pnr/final`` after its DEF, GDS and
netlists were found equal to runs/handoff_manifest_1.2.tsv, with the
constraints of commit ``dca6f3b``.

Sign-off checks
---------------

``signoff run signoff/guadiana_ioc_way_disable.toml --only
sdc,constrained,exceptions,electrical,clocks,slack -j 6 --out
build/se/timing_1`` ran in 40 minutes, most of it in the timing audit:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 321 s
   PASS  slack        36 of 36 items passed, 322 s
   PASS  exceptions   3 of 3 items passed, 2393 s
   PASS  clocks       16 of 16 items passed, 2393 s
   PASS  sdc          23 of 23 items passed, 2398 s
   PASS  constrained  19 of 19 items passed, 2409 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, reg_rst_n, scan_en

The bound adds one exception. The timed endpoints rise by 12,629, which is
the count of ``SE`` pins below, and the excepted endpoints by 25,258, twice
that count. The worst slacks don't move:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - 1.2.1 constraints
   * - timed endpoints
     - 55,404
     - 68,033
   * - exceptions
     - 14
     - 15
   * - excepted endpoints
     - 1,552
     - 26,810
   * - setup, ``func`` at SS
     - +28.9 ps
     - +28.9 ps
   * - setup, ``shift`` at SS
     - +153.7 ps (register read data)
     - +153.7 ps (the same path)
   * - hold, both modes at FF
     - +8.1 ps
     - +8.1 ps

The crossing check passed with and without the new entries for ``shift``
(``--only crossings``, ``build/se/crossings_0`` and ``crossings_2``, 11 items
with them). It takes ``scan_en`` and every ``scan_in`` as 0, as
``[[inserted]]`` says, and prints that paths along the chains are not
searched. So a live ``scan_en`` found no synchroniser through its scan
multiplexer, and no entry needed ``gated_by``. The static entry for
``scan_en`` is printed as listed and not verified.

The tree
--------

``make scan-enable-check`` walks the tree from the pin through buffers and
inverters on sign-off's extraction, one timer session a corner, and judges
every load and net against Liberty. At every corner it reaches the ``SE``
pins of all 12,571 scan flops and 58 clock gates and nothing else, through
596 repeaters on 597 nets, 2 to 13 repeaters deep, with a largest fanout of
64. Neither Liberty nor the constraints limit fanout.

.. list-table::
   :header-rows: 1

   * - corner
     - settle slack
     - latest arrival
     - worst slew (limit 320 ps)
     - worst load against its driver's limit
   * - SS
     - +500.9 ps
     - 430.1 ps
     - 156.9 ps at ``u_dev_port.dev_rsp_data[281]/SE``
     - 26.3 of 92.2 fF (``rebuffer15229``, ``BUFx3``)
   * - TT
     - +620.6 ps
     - 332.7 ps
     - 106.4 ps, same pin
     - 27.1 of 92.2 fF (``rebuffer7644``, ``INVx3``)
   * - FF
     - +686.8 ps
     - 280.1 ps
     - 90.1 ps at ``rebuffer14082/A``
     - 28.9 of 92.2 fF (``rebuffer7644``)

The ten worst endpoints at SS:

.. code-block:: text

   +500.89  u_dev_port.g_entry[0].data_q[42]$_DFF_P_/SE
   +501.83  u_dev_port.g_entry[0].mask_q[15]$_DFF_P_/SE
   +502.02  u_host_tracker.g_entry[4].mask_q[14]$_DFF_P_/SE
   +503.96  g_slice[0].u_data_slice.g_writeback[0].buffer_data[96]$_DFF_P_/SE
   +504.19  u_dev_port.g_entry[1].mask_q[15]$_DFF_P_/SE
   +504.34  g_slice[0].u_data_slice.overlay_data[42]$_DFF_P_/SE
   +504.66  u_host_tracker.host_req_data[96]$_DFF_P_/SE
   +504.87  u_dev_port.g_entry[0].mask_q[14]$_DFF_P_/SE
   +504.89  g_slice[0].u_data_slice.overlay_data[89]$_DFF_P_/SE
   +505.32  g_slice[0].u_data_slice.g_writeback[1].buffer_data[102]$_DFF_P_/SE

Sign-off's own audit at SS gives the same worst endpoint and slack
(``timing/shift/SS/audit.tsv``, 0.500893 ns). The placement constraints had
timed ``scan_en`` at 457 ps against ``core_clk``, which is why the tree has
this much room under a 1.0 ns bound.

``make scan-enable-check-damaged`` cuts the bound to 400 ps in a copy of the
constraints. The check then failed on the bound at SS alone (4,069 pins
late, worst -99.1 ps) and passed TT (+20.6 ps) and FF, as it should.

Hold in both modes
------------------

The scan flops' ``D`` checks carry no condition on ``SE``, so ``shift``
timed hold on the functional paths in 1.2 already, and freeing ``scan_en``
adds only its own paths to the ``SE`` pins (runs/views_scan_enable).
``make mode-hold`` lists the ten worst hold
endpoints at FF in each mode on sign-off's extraction. Both lists are the
same ten paths with the same slacks, from +8.1 ps
(``u_drain_seq.range_vpn[42]`` to ``buffer_data[111]/SI``) to +11.7 ps, eight
of them scan hops and two functional (an SRAM address and
``dev_req_data[5]``).

Layout
------

The way-disable ECO reads ``constraints/shift.sdc`` to judge hold in both
modes. Given the new constraints, it again inserted no hold buffer, and the
rebuilt DEF, GDS and netlists were equal to the 1.2 manifest (``make
way-final-check`` in a clean checkout of ``7f43c55`` with a copy of the 1.2
release build, where every stage ran again because the folder had moved).

Not checked
-----------

The bound says nothing of the tester's own timing, and no check shows that
a tester keeps the clocks stopped while it changes ``scan_en``. The pin's
transition comes from the ``BUFx4_ASAP7_75t_L`` driving cell of the
constraints. Hold from ``scan_en`` is not timed, by the rule above.
