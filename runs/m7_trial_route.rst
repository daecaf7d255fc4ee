Detailed routing through the M7 stripes
=======================================

The block keeps 20 of every 60 M7 tracks free for the chip, in 67 stripes
across the whole height of the die (Guadiana-IOC integration notes, M7
reservation). The trials of the run record Hand-off views of the routed
block only global-routed a chip around the abstract. We have now taken the
same trial chip through detailed routing with ``make m7-trial`` (scripts in
``flow/trial``, committed with this record), on the abstract of the release run of ``0670c5f``. That
abstract is byte-identical to ``build/pnr/final/guadiana_ioc.lef`` here
(SHA-256 ``d9b41250...2dc4b1``). Every stage ran in the team's router through
OpenROAD commands (``set_routing_layers``, ``global_route``,
``detailed_route``) on 4 threads, and a whole run took under 3 s. A second
run of the first row into a new folder gave byte-identical DEF, guides, DRC
report and report.

Trial chip
----------

The die is 274.2 by 189.2 µm with the platform's tracks, and the block sits
at (9.6, 9.6) µm, unflipped. 9.6 µm is 150 M7 pitches, so the block's stripe
tracks land on the chip's. The chip has 16 nets from its own pins to block
pins, each chip pin facing its block pin across the margin on the same layer,
and one of two sets of feed-throughs. Each feed-through runs from an M7 pin on
the south edge to one on the north edge, both on the same stripe track.

.. list-table::
   :header-rows: 1

   * - edge
     - block pins (layer)
   * - west
     - ``csr_wdata[25]``, ``core_clk``, ``csr_wdata[13]``, ``sd_req_vpn[18]`` (M4)
   * - east
     - ``scan_out[7]``, ``scan_en``, ``scan_out[16]``, ``scan_in[10]`` (M4)
   * - north
     - ``host_req_valid``, ``host_req_data[93]``, ``host_rsp_data[157]``,
       ``host_rsp_data[470]`` (M5)
   * - south
     - ``dev_req_valid``, ``dev_req_data[43]``, ``dev_req_data[206]``,
       ``dev_req_data[467]`` (M5)

Set A (``TRIAL_FEEDS=stripe``) has 20 feed-throughs, one on each track of
stripe 33 (chip x = 136.336 to 137.552 µm). Set B (``TRIAL_FEEDS=spread``)
has 201, on tracks 0, 10 and 19 of every stripe.

The recommended setting takes the abstract's routing obstructions off the
macro and places them as chip-level obstructions at the block's position
(``TRIAL_OBSTRUCTIONS=chip``), and gives the M7 ones a design-rule width of
32 nm (``TRIAL_RULE_WIDTH=0.032``, see Edge tracks of a stripe).
``abstract_split.py`` moves the 118 rectangles on M1 to M8 out of the LEF and
leaves the implant layers on the macro. For comparison we also ran the
chip-level obstructions without the design-rule width
(``TRIAL_RULE_WIDTH=``) and the abstract as written
(``TRIAL_OBSTRUCTIONS=block``). Signal layers were M2 to M8, or M2 to M7.

.. code-block:: text

   make m7-trial TRIAL_DIR=build/m7_route2/stripe_w
   make m7-trial TRIAL_DIR=build/m7_route2/spread_w TRIAL_FEEDS=spread
   make m7-trial TRIAL_DIR=build/m7_route2/stripe_w7 TRIAL_LAYERS=M2-M7
   make m7-trial TRIAL_DIR=build/m7_route/stripe_block TRIAL_OBSTRUCTIONS=block
   make m7-trial TRIAL_DIR=build/m7_route2/edge_w TRIAL_FIXED_TRACKS="0 1 18 19"

The other rows change ``TRIAL_FEEDS``, ``TRIAL_LAYERS``,
``TRIAL_OBSTRUCTIONS`` and ``TRIAL_RULE_WIDTH`` in the same way.
``report.py`` reads the routed DEF and the router's DRC report. It checks
that every net joins its pins, and it finds each feed-through's M7 wires over
the block and their stripe and track. It also lists any shape over the block
on M7 or below, or on the cuts just above M7, that lies outside a stripe,
apart from the wire inside a block pin that it enters. Metal above that is
left to the abstract's obstructions, which the router's own check holds it
to, because a via on a stripe's edge track puts its M8 pad 11 nm beyond the
stripe.

Results
-------

.. list-table::
   :header-rows: 1

   * - obstructions, layers, set
     - nets routed
     - violations
     - feed-throughs across in stripes
     - stripes, tracks used
     - track positions used
     - shapes above M7 over the block
   * - chip with rule width, M2-M8, A
     - 36 of 36
     - 0
     - 20 of 20
     - 32 to 34, 30
     - 0 to 19 except 1, 12 and 18
     - 56 on 10 nets
   * - chip with rule width, M2-M8, B
     - 217 of 217
     - 0
     - 201 of 201
     - 0 to 66, 277
     - 0 to 19 except 1, 6 and 18
     - 420 on 72 nets
   * - chip with rule width, M2-M7, A
     - 36 of 36
     - 0
     - 20 of 20
     - 32 to 34, 20
     - 15 of the 20
     - none
   * - chip with rule width, M2-M7, B
     - 217 of 217
     - 0
     - 201 of 201
     - 0 to 66, 201
     - 0 to 2, 10, 17 and 19
     - none
   * - chip without rule width, M2-M8, A
     - 36 of 36
     - 0
     - 20 of 20
     - 32 to 34, 28
     - 1 to 18
     - 51 on 9 nets
   * - chip without rule width, M2-M8, B
     - 217 of 217
     - 0
     - 201 of 201
     - 0 to 66, 215
     - 1 to 18, and 0 in stripe 0
     - 70 on 14 nets
   * - block, M2-M8, A
     - 36 of 36
     - 0
     - 20 of 20
     - 32 to 34, 35
     - 1 to 18
     - 148 on 12 nets
   * - block, M2-M8, B
     - 217 of 217
     - 0
     - 201 of 201
     - 0 to 66, 230
     - 0, 2 to 5 and 7 to 18
     - 147 on 23 nets
   * - block, M2-M7, A and B
     - all
     - 0
     - all
     - 20 and 201 tracks
     - within 1 to 17 (A), 0, 2, 10 and 17 (B)
     - none

No run left a shape over the block outside the stripes on M7 or below. With
the recommended setting every net was routed without violations, every
feed-through crossed the block on M7 inside the stripes, and the stripes'
edge tracks were used. With M2 to M7 each feed-through stayed on one track
over the whole block. With M8 in the range, 10 of the 20 in set A and 72 of
the 201 in set B changed track over the block through short M8 jogs. With
the abstract as written, four feed-throughs of set A jogged on M8 from one
stripe to the next over the block's own tracks, between the straps, where the
abstract leaves M8 free. The wires to the block pins stay in the margin, and
only their ends lie inside the block pin that they enter.

The router did not reproduce the detour of the earlier global routes. With
the abstract as written its feed-throughs also crossed in the stripes.

Set A does not fit into stripe 33 as routed. The router spread it over
stripes 32 to 34 in every run, and with the recommended setting on M2 to M8
only 6 feed-throughs crossed on the track of their own pins.

.. list-table::
   :header-rows: 1

   * - wire (µm), chip obstructions with rule width
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - M8
     - total
   * - M2-M8, A
     - 19.0
     - 0.1
     - 71.9
     - 187.4
     - 46.4
     - 3,672.3
     - 19.8
     - 4,016.9
   * - M2-M8, B
     - 19.0
     - 0.1
     - 57.8
     - 67.7
     - 19.5
     - 38,015.5
     - 21.2
     - 38,200.8
   * - M2-M7, A
     - 19.0
     - 0.1
     - 67.6
     - 207.9
     - 68.1
     - 3,651.8
     - 0
     - 4,014.5
   * - M2-M7, B
     - 19.0
     - 0.1
     - 57.8
     - 77.2
     - 4.3
     - 37,998.9
     - 0
     - 38,157.3

The totals are the report's sums of the DEF's wire centre lines. In the first
trials they matched the router's own totals to the micron.

Edge tracks of a stripe
-----------------------

Without the design-rule width, the router never used track 0 or track 19 of a
stripe, apart from track 0 of stripe 0, which has no obstruction to its west.
To find out why, the ``edge`` runs start four feed-throughs of set A as fixed
straight M7 wires on tracks 0, 1, 18 and 19 of stripe 33. Without the width
(``build/m7_route2/edge_n``), tracks 1 and 18 were clean, and the DRC report
gives the other two:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:feed_33_0 obstruction:
   	bbox = (136.2880, 9.6000) - (136.3200, 179.6000) on Layer M7
   violation type: Metal Spacing
   	srcs: net:feed_33_19 obstruction:
   	bbox = (137.5680, 9.6000) - (137.6000, 179.6000) on Layer M7

The abstract leaves one M7 spacing (32 nm) between a stripe's edge tracks and
the obstruction beside them. The M7 spacing table asks 72 nm next to metal
wider than 32 nm, and the router takes the 2.528 µm obstruction for such
metal. A one-off check with the obstructions left on the macro gave the same
two markers. With the abstract as written, the chip can therefore use 18
tracks of a stripe, 19 in stripe 0, which is 1,207 tracks rather than the
1,340 of the reservation.

The real neighbours of a stripe are narrow. The block's M7 wires are 32 nm
wide under both its default rule and its clock rule ``CTS_NDR_0``, and the
grid's M7 pads (the M7 layer of its V6 and V7 arrays) are 32 nm across and at
least 92 nm from a stripe. A design-rule width of 32 nm on the M7
obstructions therefore states the block's real spacing. With it on the
chip-level obstructions (``build/m7_route2/edge_w``) the same fixed wires
routed with no marker, and in the runs above the router used tracks 0 and 19
of its own accord. A hand-edited copy of the abstract with ``DESIGNRULEWIDTH
0.032`` on its M7 obstruction gave no marker either
(``build/m7_route/scratch/drw``). The abstract of 1.0 is kept unchanged, so
the width must come from the chip's own obstructions, as in the integration
notes' commands.

The report's checks
-------------------

``report.py`` was seen to fail on bad input, in ``build/m7_route/bad``. With
the M7 wire of ``feed_33_4`` in the first row's DEF moved 21 tracks east onto
one of the block's own tracks, it reported the net unconnected, one shape
outside the stripes and one feed-through not crossing, and exited with 1. The
same wire put on M6 gave the same three failures, with the shape listed
on M6. A DEF cut off before ``END NETS``, a DRC report with a line that it
cannot read, and a missing DRC report each stopped it with exit 2. The
``edge_n`` run fails it on real violations. ``abstract_split.py`` stopped
with exit 1 on an abstract with a ``POLYGON`` in its obstructions. The bad
inputs were tried before the report left metal above V7 to the router's
check, so none of them tested that change.

What is unchecked
-----------------

- OpenROAD's own routers were not run through detailed routing. The team's
  router has one global router and takes ``-use_cugr`` without effect, so
  the CUGR setting was not tried. Whether FastRoute's guides with chip-level
  obstructions route cleanly in TritonRoute remains open.
- The violations are the router's own check. The chip was not merged with
  the block's GDS, so no sign-off DRC, LVS or antenna check ran on it, and
  nothing was timed.
- The chip has no cells, no supply grid and no other nets, so the block's M9
  supply pins are unconnected and nothing competes with the feed-throughs.
- Only 16 of the block's 2,556 signal pins were reached, four on each edge.
- The edge-track spacing was checked on stripe 33 only, and the
  ``DESIGNRULEWIDTH`` copy of the abstract was edited by hand, not written
  by the views script. The block's M7 patches were not measured one by one.
- The runs used 4 threads only, and none ran from a clean checkout.
