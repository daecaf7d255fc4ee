Release 1.3.3: placement latency of the clock gates that input ports enable
==========================================================================

The 1.3.2 layout missed the checkpoint after the clock tree: setup WNS
+36.7 ps against the 50 ps margin, on the ``host_rsp_valid`` enable of the
fill-buffer 1 clock gate (``u_host_tracker.g_fill_buffer[1].u_fill_gate.u_icg``).
This record gives the cause, the two layouts tried against it and the one
that the flow keeps. Every run below used the committed flow of the commit
it names, from an empty folder, with ``THREADS=3 PNR_THREADS=6``.

Cause
-----

Six register clock gates take their enables from input ports: the two
fill-buffer gates (``host_rsp_valid`` and ``host_rsp_op``) and the four
device-port entry gates (``dev_req_valid``). Each drives a subtree of its
own, 512 and 699 flops, and the tree builder hangs it on a leaf of the
register tree, so it is clocked earlier than the registers by that
subtree's delay. In the 1.3.2 tree at SS (register mean 361.4 ps late) the
fill-buffer gates' clock pins arrive at 129.5 and 132.0 ps early, 231 ps
ahead, and the entry gates' at 93.9 to 94.5 ps, 267 ps ahead. The input
budgets count from the register mean, so those picoseconds come off the
enable paths.

Placement timed these gates with ideal clocks and saw 262 to 309 ps of slack
on their enables, so neither timing-driven placement nor placement repair
shortened them. On 1.3.2 the fill-buffer 1 enable ran through five cells,
159 ps after the port buffer. After the tree the repair, which aims at 55 ps
(``CTS_SETUP_MARGIN``), could not win back the difference and stopped at
+36.7 ps. The same reading showed +60.8 ps on the fill-buffer 0 gate and
+86.6 to +104.0 ps on the entry gates.

A second cause came to light in the runs below. The tree builder also moves
each such gate into the registers that it clocks: on 1.3.2 the fill-buffer
gates went 67 and 113 um, and the entry gates 72 to 88 um, from the places
where placement had left them beside their enable logic, so their enable
nets grew by about that much after placement.

Slacks by gate
--------------

Setup slack at SS on each enable, read in a scratch session from each
stage's database and SDC, at both corners with the wire table that the run
estimated with (``flow/rc/fitted_rc.tcl``, and ``eco/low_power/fitted_rc.tcl``
in the last two rows), and after the tree with propagated clocks. The
stage reports give the same figures for the ends that they list.

.. list-table::
   :header-rows: 1

   * - layout
     - checkpoint
     - fill-buffer 0, 1 (ps)
     - entry gates 0 to 3 (ps)
   * - 1.3.2 (``8c2b45a``)
     - after placement (ideal clocks)
     - +264.3, +262.2
     - +308.9, +309.0, +309.2, +302.0
   * - 1.3.2
     - after clock tree
     - +60.8, +36.7
     - +86.6, +88.6, +101.3, +104.0
   * - attempt 1 (``206d6e2``)
     - after placement (gate latency)
     - +114.3, +116.0
     - +141.8, +142.1, +141.5, +143.9
   * - attempt 1
     - after clock tree
     - +55.6, +54.7
     - +104.5, +101.4, +104.5, +89.3
   * - attempt 2 (``043eb79``)
     - after placement (gate latency)
     - +43.0, +43.3
     - +74.0, +63.4, +63.4, +75.1
   * - attempt 2
     - after clock tree
     - +57.6, +58.3
     - +101.2, +102.6, +113.6, +92.8
   * - attempt 1 with the 1.3 flow's own table (``ba49a40``,
       ``build/lp_a4``)
     - after placement (gate latency)
     - +106.7, +107.2
     - +122.7, +122.7, +123.0, +119.9
   * - the same
     - after clock tree
     - +77.4, +66.9
     - +114.5, +98.5, +100.4, +100.1

Attempt 1: the tree's latency at placement
------------------------------------------

``206d6e2``. The placement constraints (``constraints/flow_low_power.sdc``)
give the clock pins of the six gates the latency that the 1.3.2 tree gave
them against the register mean, -231 and -267 ps, and their outputs 0 ps.
The second is needed because a pin's ideal latency carries on through the
gate: without it, a first run timed the entry gates' registers 267 ps early,
and placement repair worked on their ``scan_en`` paths (WNS +35.0 ps). The
tree step (``eco/low_power/clock_setup.tcl``) takes the latencies off every
clock gate's pins, as it already did for the SRAM pins. Without that, the
pins stayed ideal through the tree and its repair, which then found 4,680
setup misses and put in 14,533 hold buffers. Both first runs were stopped
and are not part of the flow.

Gates whose enables start at registers or SRAMs stay ideal. In a trial on the
1.3.2 placement, with every one of the 114 register clock gates given the
latency of its own family in the 1.3.2 tree, setup repair at placement
stopped at +38.9 ps on the translation-key gates and +48.2 ps on the
tracker field gates, which tag SRAM reads enable, and took the fill-buffer
gates only to +48.2 ps. After the 1.3.2 tree those gates had kept +66 ps and
more without it. With the six input-enabled gates alone, the same trial took
the fill-buffer gates to +85.7 and +86.7 ps.

Setup WNS of the flow's stage reports (``make lp-pnr-final
LP_PNR_DIR=build/lp_a1``):

.. list-table::
   :header-rows: 1

   * - checkpoint
     - margin (ps)
     - 1.3.2 (ps)
     - attempt 1 (ps)
     - attempt 2 (ps)
   * - after placement
     - 80
     - +120.7
     - +114.3
     - +43.0, missed
   * - after clock tree
     - 50
     - +36.7, missed
     - +54.7
     - +57.6
   * - after global route
     - 25
     - +48.0
     - +48.9
     - +45.1
   * - after detailed route
     - 0
     - +48.4
     - +73.7
     - +31.6

After the tree the fill-buffer enables again lead the block. The tree
builder moved both gates to their registers, 78 and 124 um away, and the
repair after the tree buffered the longer enable nets and stopped at its
aim: +52.4 ps in its own table, +54.7 ps in the stage report after
legalisation. The entry gates keep +89 ps and more.

Attempt 2: the gates moved to their registers before placement repair
---------------------------------------------------------------------

``043eb79``, on top of attempt 1. ``eco/low_power/gate_places.tcl`` found
the gates that input ports enable by a search of the database from each
gate's ``ENA`` back through combinational cells, required each to carry a
placement latency (an ideal arrival below zero at its clock pin), and moved
it to the centre of its registers ahead of placement repair, so that the
repair would see the enable net as the tree leaves it. Run on the trial's
own placement before repair, with constraints that lacked the latencies, it
stopped with FLW-1332 for all six gates. The trial's commit message says
the 1.3.2 placement; the run was on the trial's own.

It moved the fill-buffer gates 106 um and the entry gates 92 to 94 um.
Placement repair then buffered the long enable nets but could not shorten
them to the 80 ps margin (+43.0 ps), since it does not move the enable logic,
which global placement had already put beside the ports. After the tree the
fill-buffer enables gained 2.9 ps over attempt 1, and the routed block lost
42 ps. ``98e11cf`` takes the trial out.

The RC correlation
------------------

The release run of ``1eaab97`` (attempt 1's layout, byte for byte that of
``build/lp_a1``) gave SIGNOFF PASS, setup +80.2 ps at SS and hold +5.9 ps
at FF, and every own check passed but the RC correlation: 97.0% within 5%,
but the WNS figures +75.1 ps extracted against +47.6 ps estimated, 27.5 ps
apart, both on the fill-buffer 1 enable. The 1.0 table prices the clock
tree and short nets high, and on this path the launch, counted from the
register mean deep in the tree, takes more of that than the gate's short
branch does. The 1.3 flow now estimates with a table of its own, fitted on
this layout with each net's error divided by the square root of its
extracted value (``ba49a40``, run record RC correlation of the 1.3 flow).
That flow, from an empty folder into ``build/lp_a4``, met the four
checkpoints at +106.7, +55.9, +57.3 and +58.2 ps, and the correlation at
99.1% within 5% and 8.8 ps apart.

Result
------

The flow keeps attempt 1 with the 1.3 flow's own table. Release 1.3.3 is
its layout, signed off in run record Release 1.3.3, where the stage margins
and correlation of the release run are given. A third way, moving the gates
before global placement so that timing-driven placement pulls the enable
logic after them, was not tried.
