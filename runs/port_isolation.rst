Port isolation ECO
==================

Release 1.0.1 bounded every model arc by sign-off at the block's pins, but a
chip that drives the pins the way the block's constraints do, with a
``BUFx4_ASAP7_75t_L``, read the models wrong (run record Timing models
against sign-off). Many inputs reached their first cell through a long wire:
the flow's port buffers were placed next to their loads, not at the pins
(``host_rsp_data[50]`` drove ``input1182`` 124.5 µm away), and the
``reg_clk`` pin drove 90 µm of wire to its tree root. The model lumps that
wire into the pin capacitance (up to 27.6 fF), the chip's driver is then
read slower than it is, and input hold came out up to 15.8 ps optimistic at
SS, more than the block's own 7.6 ps of hold margin at FF.

We isolated the ports on the signed-off 1.0 layout as an ECO. ``make
eco-ports`` rebuilds the 1.0 database, checks its DEF, GDS and netlists
against the 1.0 manifest (runs/handoff_manifest_1.0.tsv), and runs
``eco/port_isolation.tcl`` on ``7_eco.odb`` into ``build/eco``. The figures
below are from the working tree of commits ``a9b67fb`` to ``506b3bc`` (``make eco-ports
PNR_THREADS=4``, then ``signoff run signoff/guadiana_ioc_eco.toml
--record``), whose ECO DEF has SHA-256 ``5ce2e1e6...a16d5354``.

Rule
----

The 1.0.1 check compared each model arc with sign-off twice, at the pins and
with the driver. Binned by the input's pin capacitance in the slow model,
the worst arc with the driver grows with the capacitance (``pin_capacitance.py
bins`` on that run's models and report, leaving out ``csr_*`` and
``reg_clk``, whose error came from the ``reg_clk`` pin):

=========  ======  =======  =======  =======
pin (fF)   inputs  SS (ps)  TT (ps)  FF (ps)
=========  ======  =======  =======  =======
0 to 1     177     0.85     0.56     0.43
1 to 2     384     0.71     0.53     0.44
2 to 3     152     0.80     0.56     0.44
3 to 4     120     1.32     1.03     0.83
4 to 5     84      1.84     1.51     1.30
5 to 6     81      2.47     2.19     1.74
6 to 8     134     3.30     3.22     2.68
8 to 10    73      6.39     5.09     3.69
10 to 15   66      8.85     7.49     5.87
15 to 30   91      15.75    12.04    8.70
=========  ======  =======  =======  =======

Up to 3 fF no input was more than 0.85 ps off, half the 2 ps bar, and above
it the error rises by roughly 0.5 ps per fF. So every data input whose pin net
is over 3 fF gets a buffer at its pin (``ECO_PIN_CAP_LIMIT`` in
``eco/eco.mk``). The script reads the capacitance from the flow's own
extraction of 1.0 at the slow corner, which is what the model lumps.
``reg_clk`` gets a clock buffer at its pin in front of its 1.0 root.
``core_clk`` is left alone: its root buffer sits 12 µm from the pin, which
has 3.04 fF and was 0.42 ps off. Outputs get no buffer (see Outputs).

The buffer is ``BUFx4_ASAP7_75t_L`` (0.53 fF input). ``BUFx4_ASAP7_75t_R``
was tried first and took 54 ps at SS into 13.5 fF, which left the worst
input path 14 ps of slack in the flow's timing. The clock buffer is
``BUFx4f_ASAP7_75t_L`` (0.98 fF input).

What the script does
--------------------

- It picks the ports by the rule and writes ``port_rule.rpt``.
- For each port it looks for the nearest site, within 25 µm, where only fill
  stands and where no kept wire shuts the new cell's pins in (no M1 or V1
  shape on a pin and at least one free M2 track over each). It takes out the
  fill there, places the buffer in the row's orientation and moves every load
  of the pin net onto a new net that the buffer drives.
- It holds every other routed net as special wiring, a copy of its shapes,
  with its own wire set aside, routes the 1,370 changed nets, and puts the
  wires back. The router's own check then runs over the whole layout and
  must find nothing.
- It places fill in the gaps and renames the new fill cells, checks that no
  cell of 1.0 moved or changed, and writes the database, DEF, netlists and
  the router's extraction. ``make eco-views`` writes the abstract.

The run took under two minutes at 4 threads, and a second run into another
folder (``ECO_DIR=build/lead/eco_test``) wrote the same DEF, netlist and GDS.

Cells added
-----------

=================  ======  ========  ======  ================  ===============  ============
interface          inputs  isolated  unread  pin to cell (µm)  pin net before   after
=================  ======  ========  ======  ================  ===============  ============
device             698     137       0       2.9 mean, 5.8     3.0 to 27.8 fF   1.54 fF max
host               572     437       0       2.7 mean, 4.9     3.0 to 23.6 fF   1.40 fF max
shootdown          72      71        0       2.9 mean, 4.2     4.7 to 27.1 fF   1.14 fF max
register           42      22        16      2.6 mean, 2.9     3.0 to 5.9 fF    0.80 fF max
scan               18      17        0       5.7 mean, 21.9    3.7 to 23.6 fF   3.17 fF max
clocks and resets  4       1         0       2.5               14.3 fF          1.23 fF
=================  ======  ========  ======  ================  ===============  ============

The pin net figures are the flow's extraction at the slow corner
(``port_rule.rpt`` and ``port_pins.rpt``), and the distance is from the pin's
centre to the cell's centre. Every buffer but three lies within 5.8 µm of its
pin. ``scan_en``, ``scan_in[0]`` and ``scan_in[14]`` face the data SRAM of
slice 3 on the east edge, whose halo reaches the core edge, so their buffers
stand 21.7, 21.9 and 16.8 µm away past it, and ``scan_en`` and
``scan_in[0]`` keep 3.17 and 3.09 fF of pin net. Both stay within the 2 ps
bar below, and ``scan_en`` has no arc in either mode.

Frozen figures
--------------

The ECO has its own sign-off configuration, ``signoff/guadiana_ioc_eco.toml``,
with the block's locked limits and a ``[frozen]`` table whose start is the
1.0 DEF. It keeps ``logic``, ``pins``, ``pin_order``, ``outline``,
``placement`` and ``clock_tree``, and the layers above M7 (``V7``, ``M8``,
``V8``, ``M9``), where only the grid lies. The only exception is the
``reg_clk`` root: ``clkbuf_0_reg_clk`` is now driven by the new
``port_buffer_reg_clk``. Sign-off does not count fill cells as placed cells,
so the fill taken out needs no exception. Its goals hold the frozen figures:

===============  ====  =============================================
figure           goal  result
===============  ====  =============================================
cells_added      685   685
cells_removed    0     0 (532 fill cells were taken out, 805 added)
cells_moved      0     0
cells_resized    0     0
nets_rerouted    1370  1,370
===============  ====  =============================================

The DEF's ``SPECIALNETS``, ``PINS`` and ``BLOCKAGES`` sections are byte for
byte those of 1.0, and a text comparison of the ``NETS`` sections found no
net of 1.0 with other wires apart from the 685 pin nets.

Timing
------

Sign-off's worst path of each interface, before (release 1.0.1 on the 1.0
layout, ``9e29f95``) and after, read from both runs' timing facts with
``scripts/interface_paths.py``, in ps:

==========  =========  ==========  ==========  ===========  ==========
interface   direction  setup SS    after       hold FF      after
==========  =========  ==========  ==========  ===========  ==========
device      input      61.6        24.2        10.1         11.6
host        input      91.2        52.8        7.6          13.8
shootdown   input      79.4        35.8        42.1         62.4
register    input      5,560.4     5,527.8     15.6         15.3
scan        input      261.1       230.4       9.9          21.3
reset       input      900.1       899.4       none         none
device      output     196.1       199.7       52.3         50.3
host        output     182.9       182.5       51.5         49.6
shootdown   output     290.3       289.0       111.5        113.0
register    output     5,550.0     5,546.9     63.9         64.0
scan        output     238.0       241.0       83.6         81.6
==========  =========  ==========  ==========  ===========  ==========

Inputs lose the buffer's delay in setup, about 30 ps at SS, and gain it in
hold. The block's worst setup path is now ``dev_req_vpn[27]`` into
``u_dev_port.g_entry[0].arrived_stale_q`` through its port buffer, at +24.2 ps,
where 1.0 had +52.2 ps on an internal path. Hold at FF improved from +7.6 to
+8.1 ps. The register port's hold hardly moves, because its budgets count
from the clock at its registers, which the ``reg_clk`` buffer delays by 16 ps
at FF.

Sign-off
--------

.. code-block:: text

   signoff run signoff/guadiana_ioc_eco.toml --record
   PASS  slack        36 of 36 items passed, 421 s
   PASS  frozen       7 of 7 items passed, 438 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=0.024187 hold_slack_ns=0.008092 ...
   SIGNOFF PASS guadiana_ioc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table with the grid layers passed 11 of 11 items on the same
layout (``--only frozen``). On the ECO level the floorplan check passed 9
of 9 (utilisation 55.5%, no M7 signal wire in a stripe), the scan shift
passed all 17 chains, the SLVT share is 5.2%, the abstract check passed 6
of 6, and ``make views-check`` passed with both comparisons judged: every
model arc within 2 ps of sign-off in both modes at SS, TT and FF, worst
+1.14 ps at the pins and +0.93 ps with the driver (``dev_rsp_data[501]``,
late, SS). The ``reg_clk`` arcs, up to 4.8 ps off before, are within
0.36 ps. Model pin capacitance fell from up to 27.6 fF to at most 4.66 fF
(``dev_req_vpn[42]``, an unbuffered pin whose capacitance rose from
2.73 fF with coupling to the new routes).

Outputs
-------

The flow's output buffers stand up to 231 µm from their pins (``dev_rsp_id``),
so we asked whether the models hold at other loads than 5 fF. On the 1.0.1
models (run record Timing models against sign-off, last section) the outputs
whose driving cell is 25 µm or more from the pin stay within 0.9 ps of
sign-off up to 57 fF: the model's tables are written with the wire in place,
so a far driver costs nothing. The only misses are outputs whose driver sits
within a few µm of the pin, at the model's top table point. Isolating the
outputs would not help those, so no output gets a buffer.

We repeated the measurement on the ECO level's functional models
(``check_view_timing.py --modes func --output-loads 0.5,20,46,57`` into
``build/lead/vt_loads``, with the flat sessions of the views check). Late
and early clock-to-output of every output, arcs more than 2 ps optimistic
out of 2,300:

=====  ======  ========  ========  ========================================
load   SS      TT        FF        worst
=====  ======  ========  ========  ========================================
0.5    0       0         0
20     0       0         0
46     1       1         1         ``dev_rsp_data[383]`` late, +2.04 to +2.23
57     9       9         9         ``dev_rsp_data[336]`` late, +2.86 to +3.00
=====  ======  ========  ========  ========================================

So the models hold within 2 ps up to 20 fF on every output. Above that, a
few outputs next to their pin read up to 3.0 ps early, and the integration
notes list them with the margin to keep. They stay open.

What went wrong on the way
--------------------------

- Rows are split around the SRAMs. The first site search kept one row piece
  for each height and found no site for ``csr_addr[0]``.
- The filler names its cells by row and site, so new fill took names of
  removed fill of another size. New fill is renamed.
- With an incremental global route and a plain detailed route the router
  moved the wires of 112 other nets to make way, also with every other net
  set ``dont_touch`` (``tools/logs/eco_route.txt``). Holding them as special
  wiring stopped it, but six buffers on fill under held wires then had no
  pin access (DRT-0073). The site search now checks the held wires.

Not checked
-----------

- The rule was derived on the 1.0.1 models and applied with the flow's
  extraction. Pin nets that were just under 3 fF and gained coupling from the
  new routes were not isolated in a second pass.
- Outputs at other loads were measured in functional mode only, at four
  loads, and with the input transitions of the comparison at the pins.
- No chip was timed on the new models, and the flat timing of a chip with
  its own driver was not compared with them beyond the check's wrapper.
